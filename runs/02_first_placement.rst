Run 3: first placement of the committed RTL
===========================================

Run 3 placed both levels at FRAMES 32 on the RTL of 7443cfe, with the flow as it stood
before 37171fc. The partition outline derived at 52% was 2,197.44 x 918.54 um and the top
die 4,474.88 x 2,237.08 um. The summary lines of the place stage:

::

   [INFO FLW-0906] cells 827054 um2 with scan, macros 287339 um2, keep-outs 136042 um2: outline 2197.44 x 918.54 um at 0.52
   slow setup_wns -3.019 setup_tns -385.952 hold_wns -0.481
   fast setup_wns 0.964 setup_tns 0.000 hold_wns -0.199
   cells 51979 cell_area_um2 901151 macro_area_um2 287339 core_area_um2 1997451 utilization 0.527

and for the top:

::

   slow setup_wns -0.371 setup_tns -8.588 hold_wns -0.047
   cells 30097 cell_area_um2 626592 macro_area_um2 8375046 core_area_um2 9722680 utilization 0.465

Cause and fix
-------------

The partition's worst paths run from the heap's level select through a buffer chain of
about 2.7 ns and a compare and select about 20 cells deep into the level-5 write-back
register (``heap/value[31].data``). The drain and free-count paths follow. These are RTL
work and were left open.

After this run the level checks were extended. A partition with overlapping macros, and
one with a macro's ``VDDARRAY!`` pin open, both passed ``flow/check_level.sh``. The check
now looks at every supply pin and at macro overlap. It then showed that the cells added by
repair after the power grid had open ``VDD`` and ``VSS`` pins in every placed database up
to this one, run 3 included. ``flow/tcl/place_repair.tcl`` now ends with a global connect.
The FRAMES sweep was run on the same RTL, and FRAMES 16 was taken for run 4.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Run 3 (FRAMES 32)
     - Run 4 (FRAMES 16)
   * - partition outline
     - 2,197.44 x 918.54 um
     - 2,159.52 x 899.64 um
   * - partition WNS / TNS
     - -3.019 / -385.952 ns
     - -3.107 / -343.8 ns
   * - top die
     - 4,474.88 x 2,237.08 um
     - 4,399.04 x 2,199.28 um
   * - open supply pins after repair
     - present, not reported
     - none (checked)

Not checked
-----------

``check_floorplan.tcl`` passed on both levels and ``check_level.sh`` was clean in modes
flow, func and shift, but before the supply pin and macro checks existed, so the open
supply pins went unseen in this run. No clock tree, routing or hold repair was run.
