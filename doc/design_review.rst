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
DR-15 from a second review of its reset, BIST and output rules. Findings SG-1 to
SG-3 come from a review of the speed grade's section of the specification
(Specification, section 14), made against the requirements, the specification
and the released repository. Findings SP-1 to SP-4 come from a review of the
spare-cell section (Specification, section 15), made in the same way before
the spares were implemented, and SP-5 was found while they were implemented.
Findings EC-1 to EC-5 come from a review of the metal-only ECO 2
(Specification, section 16), made by reading alone against the requirements,
the specification and the released repository.
Every finding held and the specification was fixed. DR-1 to DR-15 were fixed
before the RTL was written. The findings, their fixes and the test or run that
covers each are listed below. Bench runs are named by their ``+test`` argument,
unit benches by their run script, run records by their number in runs/, and the
project's own checks by their make target. A finding whose covering run has not
been made says so.

=======  ==============================================  ========  ==========================================  ==================================================
Finding  Failing case                                    Severity  Fix                                         Covered by
=======  ==============================================  ========  ==========================================  ==================================================
DR-1     The cost image was cleared only by a forward    serious   Both banks are swept (512 cycles) after     ``+test=reset_core``, cut frames in
         pass. After reset every SRAM entry can start              every core reset, every BIST run and every  ``+test=random``, ``tb/unit/fse_lane_run.sh``
         at 255, so the first frame's records are all              cut or dropped frame, and the camera port   (cost image checked after every frame and sweep),
         wrong, and a core reset in mid-frame leaves               is not ready during the sweep.              ``make bist-netlist`` (the bench on the routed
         partial sums for the next frame.                                                                      netlists from all ones and from a random start),
                                                                                                               R08 (sign-off's gate-level bench runs of the lane)

DR-2     A BIST start from the TAP while a camera        serious   A run starts only while every camera is     ``+test=bist`` (refused from AHB and from the TAP
         streams changes A_BIST_EN with A_MEN high,                disabled, every lane idle and the result    in mid-frame, then run when idle), the A_BIST_EN
         which the SRAM datasheet of the kit forbids               buffer empty, and is otherwise refused and  assertion in every SRAM wrapper, which
         (Operation Tables). The march then overwrites             flagged. The wrapper holds A_MEN and        ``tb/unit/fse_lane_run.sh`` drives with a
         the evaluator's sums and the records waiting              A_BIST_MEN low around every change of       memory-test access in the cycle the test enable
         in the result buffer.                                     A_BIST_EN. After a run the banks are swept  falls
                                                                   and the profile table is marked
                                                                   overwritten.

DR-3     A core reset alone cleared the core side of     serious   Each side's toggle and edge-detect          ``+test=reset_core``, ``+test=reset_ahb``,
         the AHB toggle handshake. The hclk side then              flip-flops are also cleared by the other    ``+test=reset_tap``
         completed a waiting transfer with OKAY and                domain's reset, synchronized on their own
         stale data, and the core repeated the last                clock. New requests are refused until both
         write after release. The TAP's start toggle               domains are out of reset.
         replayed a BIST start after every later core
         reset.

DR-4     A reset synchronizer on hresetn released the    serious   hresetn reaches the slave's flip-flops      ``+test=reset_ahb`` (write and read in the first
         slave two hclk edges after the fabric, so a               directly, with its release timed as an      hclk cycle after release), ``+test=reset_tap``
         write in the first cycle after reset was lost             hclk input, and trst_n reaches the TAP      (IDCODE straight after release)
         with OKAY. A synchronizer on trst_n ignored               directly.
         TMS on the first two edges.

DR-5     With every lane signal leaving toward the       serious   Lane pins sit on the south edge next to     R04 (first wire counts at each cut on the global
         vertical channel, its foot carried about 218              the channel, the profile reply, register    routes), R07 (counts on the routed top, detailed
         wires at the narrowest port widths against                and BIST buses are shared, and the north    route without a marker)
         about 124 usable Metal2 and Metal4 tracks.                lanes' per-lane signals can also run on
                                                                   TopMetal1 over the south lanes, in a
                                                                   corridor of 350 um beside the vertical
                                                                   channel that the top leaves free of its
                                                                   own straps. The wires of each cut are
                                                                   counted before the pin order is frozen.

DR-6     About 130 to 160 mW of power-virus power, 90%   serious   The top runs TopMetal1 straps over the      lane: R15 (0.066%, fed at its TopMetal2
         of it in the lanes, reaches them through top              lanes too, outside the signal corridor of   crossings). Top: R15 (0.457% from the six
         metal alone. With TopMetal1 trunks only in the            DR-5, and stops them at the keep-out. The   taps a rail), and the sum of both levels in
         margins and the channel the top drops 0.9 to              limit at the measured power is split as     ``make ir-budget`` (0.62% at 1.25 times the
         1.5% against a share of 1.0%.                             1.3% for the top and 0.3% for the lane.     power, R15)

DR-7     With reads on even cycles and writes on odd     minor     A sample's write follows its read by three  ``+test=sustained`` and ``+test=virus``
         ones, a write two cycles after its read falls             cycles, and one pending write is forwarded  (kilosample_cycles at most 2,000, R05), hazard
         on the next sample's read and slows the                   to the next sample on the same bin.         rows in ``+test=random``,
         evaluator below one sample every two cycles.                                                          ``tb/unit/fse_lane_run.sh`` (cost image checked,
                                                                                                               forwarded sums counted)

DR-8     Row 0's entry of the next frame was fetched     minor     Row 0's entry is requested when the lane    ``+test=profile``
         during the last row of the previous one. A                sees the start of frame, and the first
         table rewritten in vertical blanking then                 sample waits for it.
         scored row 0 with the old entry, and after
         reset row 0 could read an unloaded table.

DR-9     Above four state units a column needs more      minor     Above four units the pass reads both banks  ``tb/unit/fse_viterbi_run.sh`` at every
         than one read and one clear a cycle from two              every cycle, and the clear becomes a        STATE_UNITS from 2 to 8 (forward pass alone, 13
         single-port banks, so clears are dropped or               512-cycle sweep after the last column,      cases each). ``tb/unit/fse_lane_run.sh`` (whole
         the extra units gain no speed.                            overlapping the traceback. The              lane, with the sweep above four units) at 2, 4, 5
                                                                   Specification gives each setting's column   and 8 in the lane front end's run, and at every
                                                                   period.                                     value from 2 to 8 at commit 63d9699. The top-level
                                                                                                               bench runs only 4

DR-10    The path costs, bin-to-row table and minimum    minor     The estimate is about 4,000 flip-flops,     R01 (cells and flip-flops at each STATE_UNITS) and
         bins, with the state units' first stage and               and the first outline is sized from it. It  R03 (4,631 flip-flops, the outline of the
         the ports, need well over the 3,300 flip-flops            is redone from the first synthesis.         Specification, section 10.1)
         first assumed for the whole lane.

DR-11    After a core reset, or after surplus rows that  serious   Samples are accepted and discarded while    ``+test=reset_core`` phase 1 (ten samples without
         follow a complete frame, a waiting sample                 no frame is open.                           tuser after the reset), surplus rows in
         without tuser was neither taken nor dropped,                                                          ``+test=random``
         so the camera stayed blocked.

DR-12    A reset of one domain cleared flip-flops of     serious   The other domain's reset enters through a   ``+test=reset_core``, ``+test=reset_ahb``,
         the other, running domain asynchronously,                 reset synchronizer on the own clock. It     ``+test=reset_tap``. The top's crossing check:
         which could make a false request pulse there.             blocks the request strobe at once and       R12 (10 of 10 items)
                                                                   clears the own toggle only as a
                                                                   synchronous clear at the next own edge.
                                                                   Address and data holding flip-flops have
                                                                   no reset.

DR-13    Profile writes made during a BIST run started   serious   Profile accesses and a nonzero ENABLE get   ``+test=bist``, ``+test=regs``
         from the TAP were lost to the march, and the              ERROR while BIST runs. PROFILE_OVERWRITTEN
         warning bit was cleared by the next profile               is set at the start of a run and by every
         write, so software could not tell.                        core reset, and cleared only by writing 1.

DR-14    The result buffer was one FIFO, so the records  serious   Each camera owns 64 words of the buffer. A  every bench run (records checked per camera in
         of four cameras were interleaved and res_tlast            set is sent as one packet once complete,    order, res_tlast on every 64th),
         had no defined place.                                     in column order, with res_tlast on the      ``+test=backpressure``
                                                                   64th record.

DR-15    The bin-to-row table kept rows from an earlier  minor     The VALID bits are cleared at each frame    ``+test=profile``
         frame's profile, so a bin that the current                start, the record carries row_valid, and
         profile does not reach showed an old row.                 the last row that maps to a bin wins.

SG-1     The grade's first plan gained the state units'  serious   R03's SRAM arrangement stays. The SRAMs     R31 (the grade lane's placement and global-route
         0.3 ns by clustering them between the                     are clocked 0.25 ns ahead of their capture  runs with their worst paths, the SRAM advance and
         cost-image banks and the traceback SRAM. That             registers, and setup is repaired to         the repair margins, R03's arrangement kept), and
         is R02's arrangement, which missed setup by               margins 0.3 ns wider at every stage to      the grade's sign-off runs
         0.69 ns at global route at 8.333 ns on the                cover the cost of metal fill
         evaluator's write data to the banks, about                (Specification, sections 14.5 and 14.6).
         1.50 ns at 7.5 ns. The released lane has no
         room for it (bank 1 and the traceback SRAM
         43.76 um apart, under two 40 um halos), and
         the failing path lies inside u_viterbi.

SG-2     The plan gave the 512x64 read path +0.43 ns at  serious   The read path is budgeted at about          ``make flat-timing`` on the grade (insertion, skew,
         7.5 ns. R03's +0.99 ns at 8.333 ns with ideal             +0.18 ns with the macro and its capture     the registers' spread and the SRAMs' lead on the
         clocks leaves about 0.33 ns to the capture                registers clocked together. The 0.7 ns      earliest register, each against its limit, R32),
         side, so the path keeps about +0.18 ns. The               skew is shared as 0.40 ns of register       the grade's sign-off timing, and the SRAMs'
         specification said the SRAMs are clocked                  spread, 0.30 ns of SRAM advance and no      input setup at the chosen advance (R31)
         0.9 ns early, where R29 has them inside the               useful skew. The SRAMs' input setup (up to
         2.193 to 2.515 ns spread of all sinks. The                0.97 ns on A_MEN) is checked at the chosen
         skew limit counts the SRAM clock pins, so a               advance. The 0.9 ns figure is corrected in
         0.9 ns advance alone breaks 0.7 ns, and useful            the Specification, sections 9.1 and 13.4.
         skew takes from the same limit.

SG-3     The period reached only the constraints. The    serious   The grade has its own design files at       The grade's bench runs at ``+period_ns=7.5`` (CI's
         bench's +period_ns and the power workload come            7.5 ns. The power ratio, the BIST on the    ``ci-grade-lane-function`` and
         from the design file's first clock, 8.333 ns,             routed netlists and the shift bound take    ``ci-grade-top-function`` steps), the grade's
         so at 7.5 ns the virus would run 11% slow and             the grade's period. The constraints read    power and IR checks and ``make power-ratio`` at
         the power and IR checks would fail at both                the period and the setup uncertainty from   7.5 ns, and the rebuild of release 1.1 with
         levels. The power ratio, the routed-netlist               two variables, whose defaults are release   identical final DEFs (R34)
         BIST and the lane's shift bound on rst_n also             1.1's literal 8.333 and 0.25 ns.
         used 8.333 ns. A computed 3% uncertainty gives
         0.24999 ns at 8.333 ns, under the locked
         0.25 ns, and a default of 1000/120 exceeds the
         locked 8.333 ns.

SP-1     The specification's first spare-cell section    serious   Spares join the netlist before the scan     R36 and R37: ``make scan-shift`` through every
         clocked the spare flip-flops from the nearest             swap as plain flip-flops with their clock   chain of the four spare levels,
         leaf of the tree and tied every input low. The            pins on the level's clock net, so the swap  ``make flat-timing`` (the registers' spread and
         lane's scan stitch groups the scan flip-flops             connects scan_en, the stitch chains them    the skew shares), sign-off's electrical and clock
         by their clock root before any tree exists and            and the tree takes them as ordinary sinks.  checks, and the floorplan check's clock rule
         stops on one that traces to no clock port, and            Only data and logic inputs are tied low
         the top's stitch finds its flip-flops by clock            and resets high (Specification, section
         and would have left the spares off every                  15.6).
         chain. A leaf joined after the tree is built
         takes a ninth sink against the fanout limit of
         8, as an hclk leaf did in ECO 1, and at
         133 MHz an SRAM leaf is 0.25 ns early, which
         widens the registers' spread from 0.24 ns to
         about 0.49 ns against its 0.40 ns share. A
         tied scan enable makes every chain through a
         spare shift out zeros.

SP-2     No spare could serve a fix on the state units   serious   The state units get gate groups of their    R36 and R37: the floorplan check's coverage
         at 133 MHz. A NAND2 from a cluster 200 um away            own at X2 and X4 drive, with every          figures at 200 and 80 um. R37: the 133 MHz
         adds about 400 um of wire, about 74 fF with               state-unit flip-flop within 80 um of one.   lane's worst state-unit paths with the groups in
         its load. The slow Liberty gives                          The 200 um reach stays for the rest of the  place
         sg13g2_nand2_1 0.57 ns at 76 fF against                   lane (Specification, sections 15.3 and
         0.10 ns at 7 fF, and its 0.70 ns output slew              15.5).
         costs the next cell about 0.14 ns. The fix
         adds about 0.6 ns where the issue_step to
         candidate paths keep about +0.24 ns with fill.

SP-3     Every spare flip-flop of the top was on clk.    serious   At the top the clusters at the AHB bridge   R36 and R37: the floorplan check's clock rule
         ECO 1 added two flip-flops on hclk in the AHB             and the register file take hclk, the one    (clusters by clock, each flip-flop on a chain of
         bridge and one on clk in the register file.               at the TAP tck and the rest clk, each       its clock) and ``make scan-shift-top``
         Repeating such a fix would have moved two                 stitched into its own clock's chain
         spares to an hclk leaf with room and from one             (Specification, sections 15.6 and 15.7).
         clock's chain to another's, which is no
         metal-only change.

SP-4     The slices of cameras 0 and 1 stand in a        serious   The first 400 um of the horizontal          R36 and R37: the floorplan check's keep-out
         region 400 um deep at the horizontal channel's            channel's west mouth is the one channel     and coverage rules at the top. R36: the same
         west mouth (x 60 to 460 um, y 1,306.68 to                 site that takes a cluster. The rest of      check on a layout with a cluster moved into the
         1,356.625 um). The specification put a cluster            both channels stays barred (Specification,  vertical channel (``scripts/spare_faults.py``),
         there and also barred clusters from every                 section 15.7).                              where it must fail
         channel. Without that cluster the slices' 124
         flip-flops are at least 1,096 um from the band
         against the 300 um reach, so the floorplan
         check would fail on one rule or the other in
         every build.

SP-5     Found while the spares were implemented. The    medium    Each cluster has four tielo cells with at   R36 and R37: sign-off's electrical check at
         specification gave each cluster one tielo,                most 8 loads each (Specification, section   the four spare levels and the floorplan check's
         which would tie 27 inputs against the                     15.2).                                      tie rule (at most 8 loads a tie)
         library's fanout limit of 8, a limit that
         holds for tie outputs too, so sign-off's
         electrical check would fail at every cluster.

EC-1     The ECO rule applies every ``eco/*.patch``,     serious   ECO 2's patches stand in eco/eco2/ and are  R43 (releases 1.1 to 1.3 rebuilt, with final DEFs
         sorted by name, to build/eco/src, which is the            applied by a rule of their own to a second  identical to R34's and R38's), and release 1.3's
         source of release 1.1's changed top, release              copy made from ECO 1's copy                 bench in CI (R44)
         1.2's top, release 1.3's two tops and the                 (build/eco2/src). ECO 1's rule names its
         bench of every lane configuration. A patch of             three patches (Specification, section
         ECO 2 there would resynthesize release 1.3's              16.1).
         tops with the new ID, so their final DEFs
         would leave R38's, and the ECO's start and the
         mask list's baseline would be wrong. Release
         1.3's lane bench would also run the new cases
         against the unpatched lane.

EC-2     The locked tests/cases hold release 1.3's       serious   ECO 2's model writes every earlier case's   The bench at the four ECO levels (R41, R42), and
         records, and their random and reset cases hold            records under the new rule, and the new     the new cases of random1 p3 and p4 failing on
         confidence 1 samples whose records change                 cases, into a copy (build/eco2/cases),      release 1.3's routed netlists (R41)
         under ECO 2 (about 2,200 in each random case,             which the ECO levels' design files and
         some with one-hot confidences that move a                 ECO 2's bench name. The locked cases
         column's boundary when a sample loses its                 keep release 1.3's records (Specification,
         confidence). The locked bench fails on any                section 16.8).
         record that differs, so the bench, gate
         simulation, coverage and mutants would fail at
         all four ECO levels.

EC-3     On a routed database the router moves           serious   The changed nets are routed in a scratch    The ``[frozen]`` check of base layers and held
         neighbouring wires and clock trunks whatever              session read from the patched DEF, with     layers at the four ECO levels, and the mask list
         their wire type, and a lower top routing layer            every other net made special wiring and     of each grade (R41, R42)
         there stops at the old guides. ECO 1's                    the routing capped at Metal4, and only
         incremental route rerouted 138 nets for about             their wiring is spliced back. The antenna
         33 new ones (R24). A moved neighbour in the               repair is not run, and a broken antenna
         lane changes Metal5 or Via4, so the held                  rule would be mended by a jumper
         layers and the mask list fail, and the flow's             (Specification, section 16.6).
         antenna repair inserts diodes, which are new
         cells.

EC-4     The spare stage holds every spare cell and tie  minor     The ECO stage frees only the used spares,   The ECO stage's runs at both grades (R41)
         net don't-touch from the scan stitch on, so               the tie cells used and the tie nets whose
         cutting a tie or connecting a used spare's pin            pins change, and keeps every other spare
         stops the ECO stage.                                      held (Specification, section 16.6).

EC-5     CI's lane and top function groups took 443 s    minor     CI runs coverage and mutants on the ECO     CI's time from a fresh clone (R44)
         and 467 s of R40's 698 s for release 1.3's                levels' configurations in place of release
         coverage and mutants. ECO 2's RTL and bench               1.3's, which R38 signed off. The lock,
         differ, so a second pair and the ECO levels'              design and bench steps stay at release 1.3
         bench steps would bring the lane group to                 (Specification, section 16.8).
         about 1,240 s.
=======  ==============================================  ========  ==========================================  ==================================================

2 Review of ECO 1
=================

ECO 1 changes the AHB request handshake across a reset of the fabric domain
alone (Specification, section 9.2). Release 1.0 needed ``hresetn`` low across a
rising edge of ``hclk``: a shorter pulse asserted just after the core decoded
a lane-register read let the next transfer end with OKAY and that read's data
without being carried out. The change adds a ready flag to the register file,
which the bridge waits for before it raises a request. Because it changes a
crossing protocol it was reviewed by an engineer who took no part in it, with
the requirements, the specification and the patch, before the layout that was
signed off; trial runs of the ECO's flow ran beside the review, and the RTL
did not change after it. The review
worked pulse lengths from a runt to many cycles at every phase of a transfer,
together with core resets, power-up and test mode, edge by edge, and ran a unit
bench of its own that resolves each synchronizer's first stage at random. It
found no functional fault in the change, and reported the points below.

=======  ==============================================  ========  ==========================================  ==================================================
Finding  Failing case                                    Severity  Fix                                         Covered by
=======  ==============================================  ========  ==========================================  ==================================================
DR-16    The ready flag is a new crossing from ``clk``   medium    The ECO's sign-off configuration lists      R24 (sign-off's crossing check of the changed top)
         to ``hclk``, which no entry of the top's                  ``u_ahb_regs.ready`` with the other
         sign-off configuration names, so the                      handshake synchronizers.
         crossing check would refuse it in both
         modes.

DR-17    No bench run tells release 1.0 from the         medium    A bench phase pulses ``hresetn`` for less   ``+test=reset_ahb`` and ``+test=reset_short``
         change. ``+test=reset_ahb`` holds ``hresetn``             than an ``hclk`` period after a lane read   (fail on 1.0, pass on 1.1, R23);
         low for several ``hclk`` cycles. On 1.0 a                 at a sweep of offsets and starts a          ``tb/unit/fse_ahb_reset_run.sh`` through
         lane read at 0x1204, with ``hresetn``                     transfer in the first cycle after release.  ``make eco-unit`` (fails on 1.0, passes on 1.1,
         asserted 0.1 ns after the fifth ``hclk``                  The review's unit bench joins the ECO.      R23)
         edge after its address phase and released
         5.5 ns later, makes an ID read in the first
         cycle after release end OKAY with the lane
         byte 0x000000C0.

DR-18    The specification still described release       minor     Interface Specification, section 8, and     R24 (``make scan-shift`` on the changed top)
         1.0: the rule that ``hresetn`` span a rising              Specification, sections 9.2 and 9.3, state
         edge, the first transfer after release                    the new behaviour and the 3 ns minimum.
         served at once, and top chains of 895 and                 The chain tables give 896 and 93.
         91 flip-flops, now 896 and 93.

DR-19    For up to three ``clk`` edges after             low       Accepted and stated in the Specification,   ``tb/unit/fse_ahb_reset_run.sh`` (held address and
         ``hresetn`` a stale pending toggle lets the               section 9.2. Gating the capture with the    data stable from the request toggle to the capture
         register file capture the bridge's held                   asynchronously cleared flag would bring     that starts the access, R23)
         registers while the bridge takes a new                    back the race between the state register
         address into them, so the capture can go                  and the capture that the change removed.
         metastable. No access starts from it,
         because none starts without the flag and a
         start captures again at its own edge.
=======  ==============================================  ========  ==========================================  ==================================================

3 Review of ECO 3
=================

ECO 3 changes how the AHB bridge and the BIST controller take the other
domain's reset (Specification, sections 9.2 and 17). It was reviewed after its
first layouts (R45) by an engineer who took no part in it, with the
requirements, the specification and the patch. The review worked each reset
alone and overlapping at every phase of an AHB transfer and of a TAP- or
AHB-started BIST run, with pulses from a runt to many cycles, clocks at and
below their rated frequencies, test mode and power-up, and listed every use of
a reset synchronizer's output as data in the top and the lane. It ran small
simulations of its own of the bridge and register file. The findings are
below.

=======  ==============================================  ========  ==========================================  ==================================================
Finding  Failing case                                    Severity  Fix                                         Covered by
=======  ==============================================  ========  ==========================================  ==================================================
DR-20    The bridge clears its request toggle from       medium    Release 1.6 (ECO 4) gives the core its      The main bench's ``reset_core`` run with its
         ``core_up``, so one ``hclk`` edge later than              own copy of the toggle, cleared at once     short-pulse trials, and ``make eco4-unit``
         release 1.4. With ``hclk`` at 16 MHz, ``clk``             by the bridge's copy of the core reset,     (``fse_reset_replay``), both failing on release
         at 120 MHz and a 100 ns ``rst_n`` asserted                while the end of a transfer stays on        1.5 and passing on release 1.6 (R49)
         just after a write to CTRL launched, the core             ``core_up`` (Specification, section 18).
         leaves reset, takes the toggle before the                 Release 1.5 needs ``rst_n`` to last three
         bridge has cleared it, and sets ENABLE while              ``hclk`` periods as well as two ``tck``
         the write ends with ERROR.                                periods.

DR-21    ECO 1's unit bench replaces ``fse_sync`` by a   minor     The model takes the ``clear`` input, and    ``make eco3-unit`` (R46)
         model without the new ``clear`` port, so it               ``make eco3-unit`` runs ECO 1's bench on
         no longer builds on ECO 3's RTL, and no                   ECO 3's RTL beside the two benches with
         bench with explicit path delays shows either              explicit path delays, which fail on
         fault of release 1.4.                                     release 1.4 and pass on release 1.5.

DR-22    The documents allowed a ``trst_n`` pulse of     low       ``trst_n`` must last 3 ns, as ``hresetn``   Stated in the Interface Specification, section 8,
         any length. A flip-flop's reset pin needs                 does, which covers the minimum pulse of     and the Integration Notes, section 4.3. No
         0.17 ns to 0.85 ns in the slow Liberty, so a              the reset pins at slews up to about         simulation places a runt against the pins'
         runt can reset the TAP and not the core's                 1.4 ns and the net's skew.                  pulse widths.
         synchronizer, or the other way round, and
         start or replay a BIST run. Release 1.4 has
         the same fault.
=======  ==============================================  ========  ==========================================  ==================================================

Every other case worked found nothing. The one other use of a reset
synchronizer's output as data in more than one flip-flop, the TAP's copy of the
core reset into its request toggle and refused flag, was worked split by split:
each outcome equals one order of the request and the reset.

4 Review of ECO 4
=================

ECO 4 changes how a core reset clears the request toggles that the core reads
(Specification, section 18). Its first form cleared the core's copy of the AHB
request toggle at the first ``hclk`` edge after the reset asserted. It was
reviewed before its layouts were signed off by an engineer who took no part in
it, with the requirements, the specification, the patch and release 1.5's
routed tops. The review worked each reset alone and overlapping at every phase
of an AHB transfer and of a TAP request, with pulses from 3 ns to many cycles,
clocks at and below their rated frequencies and stopped, a reset close to an
edge, test mode and power-up. It timed the reset and toggle paths on release
1.5's layouts with sign-off's parasitics and ran small simulations of its own
with those delays lumped. The findings are below.

=======  ==============================================  ========  ==========================================  ==================================================
Finding  Failing case                                    Severity  Fix                                         Covered by
=======  ==============================================  ========  ==========================================  ==================================================
DR-23    At 133 MHz with ``hclk`` at 75 MHz, a 3 ns      medium    The core's copy is cleared asynchronously   ``make eco4-unit`` (``fse_reset_replay``, with
         ``rst_n`` pulse after a CTRL write. The core              by ``hresetn`` or by the bridge's copy of   ``hclk`` at 80, 62.5 and 16 MHz) and ``make
         reset reaches the bridge's flip-flops 4.3 ns              the core reset, and leaves that reset at    reset-clear``, which times the clear against
         after ``rst_n`` falls, inside the setup                   an ``hclk`` edge while ``core_up`` is       the core's third ``clk`` edge at both grades (R49)
         window of the ``hclk`` edge at 4.5 ns, so                 still low, so no ``hclk`` edge is needed
         the core's copy is cleared only at the next               and a pulse of 3 ns suffices at any
         edge, 17.8 ns, after the core has sampled it              ``hclk``
         at 18.3 ns, and the write is carried out
         again. At 80 MHz the margin was 0.14 ns, and
         a stopped ``hclk`` never cleared it.
DR-24    ``make eco4-unit`` could not build: the         minor     ECO 4's bench patch connects the new        ``make eco4-unit`` (R49)
         bridge's port to the core is renamed                      port name in both unit benches
         ``core_request``, and ECO 3's and ECO 1's
         unit benches still connected ``request``.
DR-25    No test of the project failed on release 1.5:   minor     The main bench's ``reset_core`` run         ``reset_core`` and ``make eco4-unit``, both failing
         ECO 1's bench uses pulses of 100 to 300 ns,               places pulses of 3 to 10 ns at random       on release 1.5 (R49)
         the main bench 16 ``clk`` cycles, and ECO 3's             points of lane-register writes, and the
         benches watch only the response side.                     replay bench places them against lumped
                                                                   path delays
DR-26    After a BIST start from the TAP with ``tck``    low       The TAP's request toggle is cleared         ``make eco4-unit`` (``fse_reset_replay``, runs
         then stopped, every later core reset of any               asynchronously by its copy of the core      with ``tck`` stopped) and ``make reset-clear``
         length lets the core judge the request                    reset as well, which also removes the       (R49)
         again, and a TAP reset clears it only with                two ``tck`` periods that ``rst_n`` needed
         ``tck``. Only the Integration Notes forbade               while ``tck`` ran
         stopping ``tck`` after a TAP request.
=======  ==============================================  ========  ==========================================  ==================================================

Every other case worked found nothing. The end of a transfer still acts only on
flip-flop copies of the core reset (``core_up``, and ``core_live`` through
``u_core_down``), and the bridge's copy of the core reset as the synchronizer
gives it now reaches only the reset of ``core_request``. A split sampling of
that copy by ``core_request``, ``core_up`` and ``u_core_down``, a launch at the
edge where the reset asserts, ``hresetn`` alone and overlapping ``rst_n``, test
mode, scan and power-up each gave the outcome of one order of the events. The
answer toggle and the ready flag need no more than 3 ns, since the end of a
transfer is blocked one ``hclk`` edge ahead by ``core_up`` and, after
``hresetn``, by the ready handshake.
