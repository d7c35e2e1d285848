.. ============================================================================
.. r13_own_checks.rst : the project's own checks on the signed-off layouts
.. ============================================================================

================================================
R13 The project's own checks on the same layouts
================================================

The project's own checks ran on the layouts and sign-off runs of R12 (lane
final database of 08:36, top of 08:38; sign-off parasitics of both levels).

Flat timing (``make flat-timing``) linked the top with its four lanes flat,
about 320,000 leaf instances, with each level's parasitics from its sign-off
run. It gave 18 passed, 0 failed::

    PASS setup func/slow: WNS +0.861 ns, TNS 0.000 ns
    PASS hold func/fast: WNS +0.027 ns, TNS 0.000 ns
    PASS setup shift/slow: WNS +1.839 ns, TNS 0.000 ns
    PASS hold shift/fast: WNS +0.027 ns, TNS 0.000 ns
    PASS clock insertion slow: 2.618 ns (at most 5.1)
    PASS clock skew slow: 0.299 ns (at most 0.7), sinks from 2.319 to 2.618 ns
    PASS clock insertion fast: 1.165 ns (at most 5.1)
    PASS clock skew fast: 0.205 ns (at most 0.7), sinks from 0.961 to 1.165 ns

The core clock's sinks are 894 top registers, 4 x 4,631 lane registers and 28
SRAM clock pins. Each level's parasitics are extracted alone, so coupling
between the lanes' wires and the top's TopMetal1 over them is left out.

The IR budget (``make ir-budget``) adds the two levels' drops::

    PASS rail VDD: top 0.460% + lane 0.034% = 0.494% at the measured power (at most 1.6%), 0.617% at 1.25 times (at most 2%)
    PASS rail VSS: top 0.438% + lane 0.064% = 0.502% at the measured power (at most 1.6%), 0.627% at 1.25 times (at most 2%)

The power ratio (``make power-ratio``) ran the bench's ``+test=sustained`` and
``+test=virus`` on the routed netlists of both levels, traced their activity
and timed it flat with the typical parasitics. It fails::

    PASS power sustained: standard cells 46.826 mW (all 86.668 mW less 14 SRAMs' 39.842 mW), activity on 100.0% of the pins
    PASS power virus: standard cells 60.131 mW (all 109.573 mW less 14 SRAMs' 49.441 mW), activity on 100.0% of the pins
    FAIL ratio: virus 60.131 mW / sustained 46.826 mW = 1.284 (at least 1.3), standard cells at the typical corner, each averaged over its whole run

The virus adds about a third to sequential power and a fifth to clock power,
but little to combinational power, since the simulation has no glitches. Its
frames of two rows keep the forward pass busy only about two thirds of the
time, between accumulation and traceback. Both figures are averaged over their
whole runs, setup and sweeps included. This is the first attempt at the target;
a stronger virus, or windows on both runs' active phases, are the next ones.

The scan shift (``make scan-shift``) passed every chain of both levels: the
lane's four chains of 1,157 and 1,158 flip-flops, the same through each lane
instance at the top, and the top's own chains of 894 (``clk``), 91 (``hclk``)
and 83 (``tck``, whose first flip-flop is on the falling edge, so a pattern
comes out after 82 cycles). The four-state run of the top RTL (``make xcheck``)
found every control output 0 or 1 from reset through idle time and traffic.

The memory BIST on the routed netlists (``make bist-netlist``) ran the bench's
``+test=bist`` on the final netlists of both levels, with the kit's SRAM
models, and passed from a random start (22 s) and from all ones (24 s), after a
build of about 11 minutes.

Not checked here: scan capture (the shift run holds ``scan_en`` high and uses
zero-delay cells).
