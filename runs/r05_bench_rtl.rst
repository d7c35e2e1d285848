.. ============================================================================
.. r05_bench_rtl.rst : first passing bench on the RTL
.. ============================================================================

================================
R05 First passing bench on RTL
================================

``signoff run signoff/fse_top.toml --only lock,design,bench`` on the RTL of
the first full integration gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 67 s
    figures: bench_kilosample_cycles=1984 bench_drain_cycles=1623

The throughput figures of the two runs that measure them are listed below.

===================  =================  ============  =============
Run                  kilosample_cycles  drain_cycles  Limit
===================  =================  ============  =============
``+test=sustained``  1,998              1,623         2,000 / 1,700
``+test=virus``      1,984              1,623         2,000 / 1,700
===================  =================  ============  =============

The drain figure is measured to the first record of the camera's packet at
the output, so it includes any wait behind another camera's packet and bounds
the time to the 64th record written from above. Its margin is 77 cycles, set
mostly by the forward pass (18 cycles a column at four units).

The runs took 67 s together in the sign-off command's build, over the 40 s
aimed at; each run's own time is reported by the bench.
