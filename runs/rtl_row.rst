RTL check on the stitched database
==================================

Database: the route r1 final database (``6_final.odb``, RTL of commit
``813950c``), copied into a build folder of its own. Command, with signoff
1.6d on 2 threads::

    signoff run signoff/whitecap_cce.toml --only rtl -j 2 --out DIR

The ``rtl`` row in ``signoff/pending`` was written against an earlier signoff
release. The rerun under 1.6d gives the same figures:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 538 s
         fail registers: 4098 of 17373 registers' next states differ from the RTL: u_rx_port.credit[1], u_rx_port.credit[2], e2_bank[0], e2_bank[10], e2_bank[11] and 4093 more
         fail macros: 34 of 1595 macro inputs differ from the RTL: u_txn_table.u_txn_odd.u_macro/wdata_in[39], ... and 29 more
         note: compared only with scan_en = 0, test_mode = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
         note: 736 registers of the RTL have no partner: u_rx_port.credit[2][3], u_rx_port.credit[2][2], ... and 731 more
         note: 536 registers of the final netlist have no partner: _171174_, _171175_, scan_lockup_0, scan_lockup_1, scan_lockup_2 and 531 more

The ports, outputs (645 of 645), clocks and resets items pass. ``points.txt``
holds four kinds of point:

===============================  ===========  ================================================
kind                             count        first entries
===============================  ===========  ================================================
``differs registers``            2            ``u_rx_port.credit[1]``, ``u_rx_port.credit[2]``
``unmatched registers``          4,096        ``e2_bank[0]``, ``e2_bank[10]``, ``e2_bank[11]``
``unmatched macros``             34           ``u_txn_table.u_txn_odd.u_macro/wdata_in[39]``
``only in the RTL``, ``final``   736, 536     ``u_rx_port.credit[2][3]``, ``_171174_``
===============================  ===========  ================================================

No counterexample is given: the tool's ``abc.cases`` holds only ``# DONE``,
so there are no input values to replay. The tool's own scripts in the out
folder show how it works. The database is exported with ``write_verilog``
(physical cells removed) and read by Yosys with ``read_verilog``,
``flatten`` and ``write_json``, with no cell library. The RTL is read twice,
by ``read_verilog`` and by ``read_slang``, with memories mapped to flops.
Unproved points go to ABC (``&fraig -x``, ``&sat``). The scripts give no
special treatment to SI pins or to the ``scan_in`` ports. Both sides have the
``scan_in`` and ``scan_out`` ports, since the RTL declares them.

Netlist trace
-------------

Every one of the 17,354 SDFH SE pins and the four regional gates' SE pins
reaches the ``scan_en`` port through buffers alone (2 to 10 buffers for the
registers below). No SE pin is on a tie cell, an inverter or another port.
``test_mode`` feeds 11 gates of the reset bypass and nothing else. With
``scan_en`` at 0 every SDFH loads D, so the SI wiring cannot reach any next
state.

==========================  =====  ======  ==================================  ===========================================
register                    chain  SE      SI driven by                        unpartnered registers in the D cone
==========================  =====  ======  ==================================  ===========================================
``e2_bank[0]``              6      8 BUF   ``e2_line[2]`` QN, hold buffer      none; 6 unmatched ``queue_full`` flops
``e2_bank[10]``             6      10 BUF  ``e2_bank[9]`` QN                   none; 6 unmatched ``queue_full`` flops
``e2_bank[11]``             6      9 BUF   ``u_xbar.candidate_msg[155]`` QN    none; 6 unmatched ``queue_full`` flops
``u_rx_port.credit[1][0]``  13     2 BUF   ``u_rx_port.credit[3][3]`` QN       ``credit[1][0..4]`` (itself among them)
``u_rx_port.credit[2][3]``  13     3 BUF   ``u_rx_port.credit[2][4]`` QN       ``credit[2][0..4]`` (itself among them)
==========================  =====  ======  ==================================  ===========================================

The 536 registers of the netlist without a partner are the four lockup
latches (which the RTL lacks), 512 bits of ``u_txn_table.age``, which the
netlist names by bit and entry (``age[0][100]``) where the RTL names them by
entry and bit, ten bits of ``u_rx_port.credit[1]`` and ``[2]``, six of
``u_gen.head_row_hot``, two of ``u_xbar.inj_count`` and two unnamed flops. All
of them are registers that synthesis renamed or recoded, so they can be
paired only by function. Of the 4,088 unmatched registers found in the
netlist, 4,069 have an unpartnered or another unmatched register in the D
cone. The unmatched registers and the 34 macro inputs therefore follow from
the lost pairings, not from a logic difference of their own.

Experiments
-----------

Copies of the final database were edited by small OpenROAD scripts and the
same command was run on each, one at a time. The SI edit, for example:

.. code-block:: tcl

   foreach inst [$block getInsts] {
     if {![string match SDF* [[$inst getMaster] getName]]} continue
     set si [$inst findITerm SI]
     set d [[$inst findITerm D] getNet]
     if {[$si getNet] eq $d} continue
     $si disconnect
     $si connect $d
   }

=====================================================  ============  =========  ======  ==============  =====
database                                               verdict       registers  macros  no partner      time
=====================================================  ============  =========  ======  ==============  =====
final, as built                                        fail          4,098      34      736 / 536       538 s
all 17,358 SE pins moved to the tie-low net            fail          4,098      34      736 / 536       612 s
all 17,290 stitched SI pins moved back to their D net  pass, 6 of 6  0          0       none            781 s
532 SI pins of the unpartnered flops moved to D        fail          4,098      34      736 / 536       624 s
532 SI pins fed by the unpartnered flops moved to D    fail          4,098      34      736 / 536       639 s
=====================================================  ============  =========  ======  ==============  =====

The ``points.txt`` of the three failing copies are identical to that of the
final database. Unstitching only around the unpartnered flops, either their
own SI pins or the SI pins that their outputs feed, changes nothing, so the
effect is not local to the registers that lose their partners. The copy with
SI back on D keeps every other change of the stitch stage and of the later
stages: instance and net names, the buffered ``scan_en`` tree, the four lockup
latches (whose outputs now feed nothing) and the scan output wiring. It passes
fully proved.

Cause and conclusion
--------------------

The verdict follows the SI wiring alone. With SE on a constant 0 the SI pin
cannot change any register's next state, yet the stitched netlist fails, and
moving SI back to D on the same database makes it pass. The fault is in
signoff 1.6d, whose pairing of renamed and recoded registers is disturbed by
the SI connections of a stitched chain even when they are logically dead. It
is not in the flow. The scan enable is held (and in the tie-low copy it is a
constant), no SE pin is on a constant or an unheld strap, the names of the
final stage pass, and the inverted chain through QN is not a functional
change. ``flow/stitch.tcl`` is left as it is, and the ``rtl`` row stays in
``signoff/pending`` with the 1.6d result.

Not done: the signoff sources were not read, and no release was tried other
than 1.6d. A workaround in synthesis, keeping the RTL's register names and
encodings so that no pairing rests on function, would need a new layout. It
was not tried.
