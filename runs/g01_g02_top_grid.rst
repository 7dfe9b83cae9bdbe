Top grid for the banks' current (runs g01 and g02)
==================================================

Sign-off run s07 read a static drop of 4.94% on ``VDD`` and 5.95% on ``VSS``
at the top, against the top's share of 2.0%, once each bank counted with the
46.31 mW of its own sign-off run (206.3 mW in all). Runs g01 and g02 rebuilt
the supply grid of run r17's final database in a scratch copy, with the
draft of ``flow/qcache/pdn.tcl`` in place of the one that built it, and ran
the sign-off solver's own script from s07 (same instance powers and layer
resistances) with the bump map that ``scripts/write_bump_map.tcl`` wrote from
the new grid. Nothing below M7 changed except the M6 to M7 vias under the
new stitches. The grid of g02 went into commit acbf2ec.

Where the drop accrued
----------------------

The solver's voltage file gives one node for each bank, and its current
file shows how the bank's current enters the grid. In s07, 191 M6 to M7 vias
over ``u_bank0`` carry its 68 mA, but 48 mA of it goes through the one
column of stitches nearest the bank's centre (x = 48.28 um), 2 to 5 mA a via,
and the vias one or more columns away carry under 1 mA. The solver so puts a
bank's current into its M6 pins at the points nearest the bank's centre, and
it reaches the rest of the grid along the pins and through that column::

   x of stitch column   vias   current (A)      (u_bank0, run g01)
   37.48                21     0.0115
   48.28                22     0.0477
   59.08                21     0.0036
   other seven columns  147    0.0040 together

To split the drop by layer, each layer group was made ideal in turn
(resistance 0.0001 ohm) and the solver run again. The rows are the worst
``VDD`` drop in mV, at a bank's node in every case. The groups overlap, since
current finds other paths when one layer is ideal, so the rows do not add up.

.. list-table:: Worst VDD drop (mV) with one layer group ideal
   :header-rows: 1

   * - Grid
     - As built
     - M9 ideal
     - M8 and V8 ideal
     - M7 and V7 ideal
     - M6 and V6 ideal (bank pins)
   * - s07: M8/M9 1.6 um at 21.6 um, M7 at 10.8 um
     - 34.6
     - 25.7
     - 19.8
     - 26.2
     - 8.4
   * - g01: M8/M9 1.92 um at 6.0 um, M7 at 10.8 um
     - 14.8
     - 13.0
     - 11.5
     - 12.8
     - 2.8
   * - g02: g01 with M7 at 5.4 um
     - 9.6
     - 8.0
     - 6.5
     - 7.5
     - 2.7

In s07 every layer above M6 carried a large share: M8 alone 14.8 mV, and
the cells of the channels beside the banks read 20.9 mV (``VDD``) and
26.2 mV (``VSS``). With the M8 and M9 meshes at a third of each layer per
net (g01), the drop above the banks' pins fell to 2.8 mV and most of what
remained lay along the banks' M6 pins, from the solver's injection points to
the nearest stitch: 1.8 um away for the west banks and 4.1 um for the east
ones, whose nodes read 14.8 mV against 10.7 mV. Stitches every 5.4 um (g02)
halve that distance, and also halve the length of M6 that carries a bank's
real current between stitches.

Results
-------

.. list-table:: Static drop from the sign-off solver (percent of 0.7 V)
   :header-rows: 1

   * - Net
     - s07
     - g01
     - g02
   * - ``VDD``, worst (a bank's node)
     - 4.94
     - 2.11
     - 1.37
   * - ``VSS``, worst (a bank's node)
     - 5.95
     - 2.20
     - 1.27
   * - ``VDD``, worst standard cell
     - 2.99
     - 0.47
     - 0.46
   * - ``VSS``, worst standard cell
     - 3.74
     - 0.47
     - 0.46
   * - ``VDD_SNS``
     - 0.03
     - 0.04
     - not run

The bump map has 34 pads of each net (s07: 39 ``VDD`` and 28 ``VSS``), each
centred on an M9 strap of its own net and feeding the three straps of that
net under it: 306 feed points on each of ``VDD`` and ``VSS``, and 6 on
``VDD_SNS``. g01 and g02 ran with a first map whose east column of ``VSS``
pads reached 2.8 um past the die's edge and fed only 291 points. With those
pads moved onto the die by one strap, g02's ``VSS`` drop stayed at 1.27%.

M7 signal use was 5.4% at global route (run r22), so the stitches' fifth of
M7 is expected to leave routing room; the full route on commit acbf2ec
decides it. These runs did not check DRC on the new straps: the wide metal
spacing of 1.0 um that the deck asks between straps of 1 um and more is kept
by the strap spacing of 1.08 um, and sign-off's DRC on the rebuilt top
decides the rest.
