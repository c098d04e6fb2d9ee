Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner; hold is at the slow corner with ideal clocks until a clock tree is
built. Overflow and DRC are blank until global and detailed routing run.

=======  ========  ===========  ========  ==========  ======  ========  =====  =====================================
run      commit    stage        WNS (ps)  TNS (ps)    hold    overflow  DRC    area (um2, cells and taps / core %)
=======  ========  ===========  ========  ==========  ======  ========  =====  =====================================
synth    314890d   synthesis                                                   20,427 chip (127,503 cells, 8 banks)
place r1 d9f9b97   detailed pl  -236.4    -99,537     -31.5                    14,048 / 53.18% (no setup repair)
place r1 d9f9b97   detailed pl  -31.9     -661        -31.5                    14,058 / 53.21%
place r2 4ccda98   detailed pl  +21.4     0           -31.4                    14,364 / 52.43%
cts r1   4ccda98   clock tree   +10.3     0           +4.8 FF                  105,022 instances
place    5c1dbcb   detailed pl  +20.8     0           -31.5                    14,304 / 52.49%
route r1 5c1dbcb   clock tree   +8.4      0           +5.0                     1,246 hold buffers
route r1 5c1dbcb   global rte   -18.6     -236        +4.5    0                after repair and fill
route r1 (a)       sign-off     -12.7     -57.8       -25.2   0         0      14,726 / 54.17% (99,439 cells)
=======  ========  ===========  ========  ==========  ======  ========  =====  =====================================

(a) RTL of ``813950c``; flow scripts as committed with the run record. The
sign-off row is the whole ``signoff run`` on the GDS of the detailed route;
its hold figure is the worst over both modes and all corners (shift mode,
FF).

Records: ``synth_count.rst`` (first synthesis and the bank count),
``place_r1.rst``, ``place_r2.rst``, ``cts_r1.rst``, ``route_r1.rst``,
``rtl_row.rst`` (the RTL check on the stitched database).
