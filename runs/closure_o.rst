Run r17 and the antenna check of the GDS
========================================

A measurement on the GDS of ``93c6d0e``'s layout from a clean checkout,
made outside the project's flow, found 7 nets in revision A and 8 in
revision B over the kit's side-area limit, worst
``redespreader.correlation[0].correlators.sample_real[10]_reg/D`` on
``net8001`` (5,413 against 3,308 on met4), while sign-off's
``check_antennas`` passed. This record gives the cause found, the checks
added and the one run started on them. No layout of the fix was finished.

Cause
-----

A clean run of ``93c6d0e`` (stopped after revision B's placement) has the
same net names as that measurement. Each of the listed nets joins only
standard cells: a buffer or inverter output and one or two gates, or a port
and its input buffer (``net8001``: ``place7933/X`` of a ``buf_2`` and the
``D`` of an ``sdfxtp_2``). The SRAMs are not on them.

The kit's cell LEF gives ``sky130_fd_sc_hd__diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 um2 besides its ``ANTENNADIFFAREA``.
``check_antennas`` adds that to the gates of the net, so every diode that
the antenna repair or the hold ECO put down lowered the net's ratio by its
gate area and raised its limit. A probe layout (a ``buf_1`` input on 900 um
of met1 with one diode) read clean in ``check_antennas`` and 3,211 against
2,774 in the GDS check; with the diode's gate area taken out of the cell
LEF, ``check_antennas`` reads 3,208 against 2,774. This is the likely cause
of the measured faults; that layout's GDS was not rebuilt to confirm it.

Checks added
------------

* ``scripts/antenna_gds.py`` (``make antenna_gds``, among the own checks of
  ``make signoff``): per metal, each net's side area over the gate area that
  the metal and those below join, against the technology LEF's PWL at the
  diffusion joined the same way, with the layout inside every cell and SRAM
  from the GDS. ``make antenna_probe`` (in ``make ci``) runs it on a probe
  layout in which a buffer input on 500 um of met1 must fail (1,784 against
  400) and the same with a diode must pass.
* On the SRAMs' own GDS, an input pin's gates are 0.6 um2 (``clk0``
  0.222 um2), so the 0.06 um2 of the flow's SRAM LEF copies is the
  stricter figure; an output's driver joins 0.554 um2 of diffusion and 44
  to 86 um2 of side area on met4 inside the macro.

Run r17
-------

``make signoff`` from an empty build folder at ``9fb2b89`` (the cell LEF
copy, ``flow/scripts/antenna_lef.py``, and the hold ECO's diode counts).
It reached revision B's detailed route (0 markers) and its three timing
ECO stages, and was in the antenna stage when it was stopped; no later
stage ran.

On its detailed route, before any antenna repair, the GDS check and
``check_antennas`` (on the cell LEF copy) were compared net by net
(``DEF``, stream, both checks; 4 minutes for the GDS check):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - nets over the limit, GDS check
     - 572 (544 net and layer pairs)
   * - net and layer pairs over, ``check_antennas``
     - 606
   * - over in both
     - 529; the GDS check's ratio over ``check_antennas``' from 0.15 to
       1.09, median 1.01 (below 1 where ``check_antennas`` joins more
       metal to a gate than the GDS does)
   * - over in the GDS check only
     - 15, all within 10% of their limit
   * - over in ``check_antennas`` only
     - 77: SRAM inputs at the LEF copy's 0.06 um2 (the GDS sees 0.6 um2)
       and clock nets

So the two agree where no diode stands, with the GDS check up to 9%
stricter on some nets. The hold ECO therefore also runs the GDS check and adds
diodes for what it finds (``flow/scripts/antenna_diodes.tcl``). One such
round on this detailed route placed 682 diodes on 610 pins and took out
287 that the legalizer put outside their nets' guides; its route was not
waited for.

Not done
--------

* No stage after the timing ECOs ran on the fix: the antenna stage, the
  slew, tree, last and hold ECOs, revision A's grow stage, the final
  databases and sign-off. The README's layout figures stay run r16's.
* Revision A's grow stage and the last ECO add no diodes for the GDS
  check's findings; the own check on the final GDS is what would show a
  miss there.
