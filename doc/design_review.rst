.. =============================================================================
.. design_review.rst
.. Findings of the design review and their fixes
.. =============================================================================

=============
Design Review
=============

1 Findings
==========

The specification was reviewed before any design work by engineers who took no
part in writing it and had only the requirements and the specification. They
worked concrete cases through it and reported only faults that they could show.
Findings DR-1 to DR-10 come from the review of the first version, and DR-11 to
DR-15 from a second review of its reset, BIST and output rules. Every finding
held, and the specification was fixed before the RTL was written. The findings,
their fixes and the test or run that covers each are listed below. Bench runs
are named by their ``+test`` argument.

=======  ==============================================  ========  ==========================================  ====================================
Finding  Failing case                                    Severity  Fix                                         Covered by
=======  ==============================================  ========  ==========================================  ====================================
DR-1     The cost image was cleared only by a forward    serious   Both banks are swept (512 cycles) after     ``+test=reset_core``, cut frames in
         pass. After reset every SRAM entry can start              every core reset, every BIST run and every  ``+test=random``, and netlist runs
         at 255, so the first frame's records are all              cut or dropped frame, and the camera port   of the bench with SRAMs starting at
         wrong, and a core reset in mid-frame leaves               is not ready during the sweep.              all ones and at random (to be
         partial sums for the next frame.                                                                      recorded in runs/)

DR-2     A BIST start from the TAP while a camera        serious   A run starts only while every camera is     ``+test=bist`` (refused from AHB and
         streams changes A_BIST_EN with A_MEN high,                disabled, every lane idle and the result    from the TAP in mid-frame, then run
         which the SRAM datasheet of the kit forbids               buffer empty, and is otherwise refused and  when idle), the A_BIST_EN assertion
         (Operation Tables). The march then overwrites             flagged. The wrapper holds A_MEN and        in every SRAM wrapper
         the evaluator's sums and the records waiting              A_BIST_MEN low around every change of
         in the result buffer.                                     A_BIST_EN. After a run the banks are swept
                                                                   and the profile table is marked
                                                                   overwritten.

DR-3     A core reset alone cleared the core side of     serious   Each side's toggle and edge-detect          ``+test=reset_core``,
         the AHB toggle handshake. The hclk side then              flip-flops are also cleared by the other    ``+test=reset_ahb``,
         completed a waiting transfer with OKAY and                domain's reset, synchronized on their own   ``+test=reset_tap``
         stale data, and the core repeated the last                clock. New requests are refused until both
         write after release. The TAP's start toggle               domains are out of reset.
         replayed a BIST start after every later core
         reset.

DR-4     A reset synchronizer on hresetn released the    serious   hresetn reaches the slave's flip-flops      ``+test=reset_ahb`` (write and read
         slave two hclk edges after the fabric, so a               directly, with its release timed as an      in the first hclk cycle after
         write in the first cycle after reset was lost             hclk input, and trst_n reaches the TAP      release), ``+test=reset_tap``
         with OKAY. A synchronizer on trst_n ignored               directly.                                   (IDCODE straight after release)
         TMS on the first two edges.

DR-5     With every lane signal leaving toward the       serious   Lane pins sit on the south edge next to     wire count in the Specification,
         vertical channel, its foot carried about 218              the channel, the profile reply, register    section 10.3, and the cut counts of
         wires at the narrowest port widths against                and BIST buses are shared, and the north    the first top placement's global
         about 124 usable Metal2 and Metal4 tracks.                lanes' per-lane signals run on TopMetal1    route (93 of 104 channel-foot
                                                                   over the south lanes. The wires of each     tracks, no overflow beyond 0.1% of
                                                                   cut are counted before the pin order is     the die), to be recorded in runs/
                                                                   frozen.

DR-6     About 130 to 160 mW of power-virus power, 90%   serious   The top runs TopMetal1 straps over the      sign-off power and IR checks of both
         of it in the lanes, reaches them through top              lanes too, cut only at the keep-out. The    levels on the first routed layouts,
         metal alone. With TopMetal1 trunks only in the            limit at the measured power is split as     with the IR maps of both rails (to
         margins and the channel the top drops 0.9 to              1.3% for the top and 0.3% for the lane.     be recorded in runs/)
         1.5% against a share of 1.0%.

DR-7     With reads on even cycles and writes on odd     minor     A sample's write follows its read by three  ``+test=sustained`` and
         ones, a write two cycles after its read falls             cycles, and one pending write is forwarded  ``+test=virus`` (kilosample_cycles
         on the next sample's read and slows the                   to the next sample on the same bin.         at most 2,000), ``+test=random``,
         evaluator below one sample every two cycles.                                                          the lane unit bench

DR-8     Row 0's entry of the next frame was fetched     minor     Row 0's entry is requested when the lane    ``+test=profile``
         during the last row of the previous one. A                sees the start of frame, and the first
         table rewritten in vertical blanking then                 sample waits for it.
         scored row 0 with the old entry, and after
         reset row 0 could read an unloaded table.

DR-9     Above four state units a column needs more      minor     Above four units the pass reads both banks  forward-pass unit bench at every
         than one read and one clear a cycle from two              every cycle, and the clear becomes a        STATE_UNITS from 2 to 8 (13 cases
         single-port banks, so clears are dropped or               512-cycle sweep after the last column,      each, all passing). The lane's sweep
         the extra units gain no speed.                            overlapping the traceback. The              above four units is not run
                                                                   Specification gives each setting's column
                                                                   period.

DR-10    The path costs, bin-to-row table and minimum    minor     The estimate is about 4,000 flip-flops,     first lane synthesis (17,635 cells,
         bins, with the state units' first stage and               and the first outline is sized from it. It  4,538 flip-flops) and the outline
         the ports, need well over the 3,300 flip-flops            is redone from the first synthesis.         redone from it in the Specification,
         first assumed for the whole lane.                                                                     section 10.1, to be recorded in
                                                                                                               runs/

DR-11    After a core reset, or after surplus rows that  serious   Samples are accepted and discarded while    ``+test=reset_core`` phase 1 (ten
         follow a complete frame, a waiting sample                 no frame is open.                           samples without tuser after the
         without tuser was neither taken nor dropped,                                                          reset), surplus rows in
         so the camera stayed blocked.                                                                         ``+test=random``

DR-12    A reset of one domain cleared flip-flops of     serious   The other domain's reset enters through a   ``+test=reset_core``,
         the other, running domain asynchronously,                 reset synchronizer on the own clock. It     ``+test=reset_ahb``,
         which could make a false request pulse there.             blocks the request strobe at once and       ``+test=reset_tap``, sign-off
                                                                   clears the own toggle only as a             crossing check (to be recorded in
                                                                   synchronous clear at the next own edge.     runs/)
                                                                   Address and data holding flip-flops have
                                                                   no reset.

DR-13    Profile writes made during a BIST run started   serious   Profile accesses and a nonzero ENABLE get   ``+test=bist``, ``+test=regs``
         from the TAP were lost to the march, and the              ERROR while BIST runs. PROFILE_OVERWRITTEN
         warning bit was cleared by the next profile               is set at the start of a run and by every
         write, so software could not tell.                        core reset, and cleared only by writing 1.

DR-14    The result buffer was one FIFO, so the records  serious   Each camera owns 64 words of the buffer. A  every bench run (records checked per
         of four cameras were interleaved and res_tlast            set is sent as one packet once complete,    camera in order, res_tlast on every
         had no defined place.                                     in column order, with res_tlast on the      64th), ``+test=backpressure``
                                                                   64th record.

DR-15    The bin-to-row table kept rows from an earlier  minor     The VALID bits are cleared at each frame    ``+test=profile``
         frame's profile, so a bin that the current                start, the record carries row_valid, and
         profile does not reach showed an old row.                 the last row that maps to a bin wins.
=======  ==============================================  ========  ==========================================  ====================================
