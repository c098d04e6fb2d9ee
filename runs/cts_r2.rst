Clock tree r2
=============

Route r1's tree met the insertion limit by 1.2 ps at the slow corner
(348.8 ps) and passed the sign-off's 60 ps at the sinks only at the typical
corner. Its worst tree pin, the input of a leaf buffer in region 4, read
136 ps, and the four trunk buffer inputs 90 ps. Both modes' SDC now carry
``set_max_transition 60 -clock_path``, so the sign-off's electrical check and
the clock report judge every pin of the tree. This record covers the tree
builds on route r2's stitched database (RTL of ``813950c`` with the regional
gates forced on during core reset) that led to the tree now in
``flow/cts.tcl``. All figures are core_clk arrivals at the slow corner on
placement estimates, before the branch padding unless a row says otherwise.

Attempts
--------

======  =================================================  ===========  ========  ========  ==========
build   change from the one before                         r1 mean/max  r3 max    r4 max    worst net
======  =================================================  ===========  ========  ========  ==========
cts r1  route r1: one root net to five branch buffers      320 / 335    339       341       109 ps
        halfway, gates at their regions' centres,
        clusters of 16 within 30 um
a       branch buffers a third of the way, clusters of 12  318 / 348    364       355       97 ps
        within 20 um, slew repair that resizes and splits
        nets; after padding the worst sink read 375 ps
b       one root buffer per branch at the pin, a tree      349 / 383    371       362       86 ps
        buffer every 60 um
c       b without the forced buffer distance, clusters     362 / 378    382       376       84 ps
        of 16 within 30 um
d       one root buffer; branch buffers near the pin;      332 / 347    349       347       83 ps
        gates halfway to their regions with the kit's
        strongest ICG; a head buffer at 80% of the way
e       d with clusters of 24 within 35 um                 311 / 327    346       328       82 ps
======  =================================================  ===========  ========  ========  ==========

What each showed:

- Splitting a net under part of a branch (a) adds a level under those sinks
  only and spreads the branch by 30 to 40 ps, so the slew repair now only
  resizes.
- One root buffer per branch at the pin (b, c) loads the core_clk pin, whose
  SDC driver is a BUFx2, with 14.7 fF. The path report gave::

      6   14.69  114.83   51.94   51.94 ^ core_clk (in)

  against 10 ps and 25 ps of slew with one root buffer, so every sink was
  about 40 ps later.
- A forced buffer every 60 um (b) added about 30 ps to every branch.
- Moving each gate halfway towards the pin, with a head buffer between the
  gate and its region (d), keeps every wire above the gate short while the
  gate stays two buffer levels from the pin.
- Clusters of 24 (e) take one level off the larger trees and 20 ps off
  region 1.

Balance
-------

The branch padding used to bring every branch's mean to the latest mean,
which raised the worst sink of a wide branch past the latest one. It now
pads an early branch only while its earliest sink is more than 64 ps before
the latest sink and only if its own latest sink stays below that one. With
build e the balanced tree reads, at the slow corner on estimates:

==============  =======  =====  =====  =====
branch          sinks    min    mean   max
==============  =======  =====  =====  =====
region 1        6,005    291.6  326.1  341.8
region 2        2,901    291.9  299.5  309.3
region 3        4,387    295.5  326.6  345.7
region 4        3,339    279.6  320.5  342.5
port strip      471      294.9  304.6  319.9
other ungated   70       295.4  305.0  320.0
==============  =======  =====  =====  =====

That is 345.7 ps worst and 66 ps of skew on estimates. Route r1 read 8 ps
more after routing than on estimates, so the worst sink is expected near
354 ps routed, over the 350 ps limit and well over the 335 ps aim. The slew
repair leaves nets up to 82 ps on estimates. Neither is met by this tree;
the routed figures are in the route r2 record.
