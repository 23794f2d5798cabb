Static IR drop
==============

The clean pass (commit f528b05, ``clean_pass.rst``) left the ``ir`` check open::

    fail drop/VDD: 3.343 % (at most 2), 23.4 mV at clkbuf_leaf_175_check_a_clock (139.752, 62.91)
    fail drop/VSS: 3.1211 % (at most 2), 21.8 mV at u_check_b.u_fifo.u_ram_low (142.096, 16.08)

The average drop was 0.52% on VDD, so the mesh above M5 spread each bump's current well, and the misses were
local. The maps below give the worst drop of each 10 um tile, from the instance voltages of the sign-off run
(``scripts/ir_tiles.py`` on ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``), with north at the top and
dots where no instance pin lies.

VDD, clean pass::

      140    2    2    3    3    .   15   18    .    7    9   10    .    .    .    .    .    6    5    .    1    1    1    1
      130    2    2    4    4    .    9   11    .    6    7    7    .    .    .    .    .    4    3    .    1    1    1    1
      120    1    2    3    3    .   10   16    .    6    6    8    .    6    .    .    .    4    4    .    1    1    1    1
      110    1    2    3    3    .    4    5    .    5    6    8    .    .    .    .    .    4    5    .    7    6    1    1
      100    2    3    5    5    6    8   11    6    6    7    6    .    .    .    .    5    4    4    5    7    7    3    1
       90    2    3    6    6    .    8   10    .    6    7   16   20   22   23   23    .    5    5    .    7    7    4    2
       80    2    3    4    4    .    8   12    .    6    6    9    4    5    9   10    .    6    6    .    6    6    2    2
       70    2    3    4    4    .    9   11    .    5    5    5    4    5    9    9    .    5    5    .    7    6    3    2
       60    1    2    3    3    3   10   14    8    9    8    6    5    8   23   23    7    6    6    6    6    5    3    2
       50    1    2    3    3    3    4    7    8    8    7    6    5    7    8    8    8    5    5    6    6    5    3    3
       40    2    3    4    4    6    6    8    8    8    6    6    6    7    8    8    8    6    5    5    4    4    5    2
       30    3    5    5    5    6    7    9   10   11   10    8    8   10   11   11    9    6    5    6    6    6    4    2
       20    3    3    4    6    7   10   13    .    9    8    6    6    9   12    .    .    8    5    5    4    2    2    1
       10    1    1    2    4    5    6   14    .   17    8    6    5    7    8   16   14    3    3    3    1    1    0    0
        0    0    0    1    2    2    4    6    .    7    7    4    3    7    8    .    .    3    2    1    1    0    0    0

VSS, clean pass::

      140    2    2    2    2    .    9   12    .    2    3    5    .    .    .    .    .    4    4    .    2    2    2    2
      130    2    2    3    3    .    6    8    .    2    4    4    .    .    .    .    .    3    3    .    2    2    2    2
      120    2    3    3    3    .   11   18    .    3    5    6    .    5    .    .    .    5    5    .    3    3    3    3
      110    3    3    4    4    .    4    4    .    4    6    8    .    .    .    .    .    6    6    .    9    9    4    3
      100    4    5    7    7    4   11   13    3    5    6    6    .    .    .    .    4    7    7    3   10   10    5    3
       90    3    4    6    6    .    8   11    .    5    6   11    8    6    7    7    .    6    6    .    9    8    6    4
       80    3    4    4    4    .    8   10    .    3    6    6    3    3    6    6    .    6    6    .    7    7    4    4
       70    3    4    6    6    .   10   12    .    3    4    4    3    3    7    7    .    6    6    .   10    9    6    5
       60    4    4    5    5    3    9   12    5    6    9    6    7    9   21   21    5    7    8    7    9    9    6    6
       50    4    4    4    4    4    5    6    5    6    6    6    6    6    6    5    6    6    6    6    6    6    6    6
       40    5    5    5    5    6    7    7    7    5    5    5    6    6    6    6    7    7    7    6    5    6    7    6
       30    6    7    6    6    8   11   11    8    7    8   10    9   10    9    6    7    9    8    7    7    7    7    6
       20    6    7    8   10   12   15   17    .   13   13   12   13   12   15    .    .   13   12   10    8    6    6    5
       10    6    6    8   10   13   15   21    .   21   16   14   14   14   16   22   21   14   13   11    8    7    6    6
        0    6    7    7    9   11   15   16    .   15   15   13   13   16   16    .    .   15   12   10    8    7    6    6

Causes
------

Three causes were read from the voltages along single rails and from the strap shapes of the database.

* Rail pieces fed from one side. The row at y = 62.91 um runs from x = 87.9 to 141.1 um between banks 1 and
  2, and its last M5 strap stood at x = 132.2 um. The drop of its cells rose from 8 mV at the strap to 23.4 mV
  at the row end, where four clock leaf buffers and the root buffer of unit B's gated clock sit. Cells of the
  rows below and above read 15.5 and 7.7 mV at the same x. The M1 and M2 rails together have about 28 ohm per
  um, and a piece fed from one end drops four times as much as one of the same length fed from both.
* Rails without a via under a macro. The core's M5 straps stopped at the macro grid's halo, 2 um from the
  macro, which is also where the rows end. The strap ended on the last rail (98.017 um against a rail at
  98.001 to 98.019 um below the check-state memory), so that rail got no via and was fed only from the far
  end of its row. This gave the row of 16 to 23 mV tiles at y = 90 um.
* The south strip on VSS. The VSS bumps nearest to the south edge lie at y = 37 um, so the current of the
  edge FIFOs and the cells below y = 30 um climbs the M7 to M9 straps for up to 37 um. VDD, whose bumps lie at
  y = 12 um, reads 4 to 9 mV in the same tiles, VSS 12 to 22 mV.

Fix
---

The grid (``flow/pdn.tcl``) was changed at each cause, and the bump plan kept as it is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - item
     - clean pass
     - now
   * - M5 core straps
     - 0.216 um pair every 10.8 um
     - 0.216 um pair every 5.4 um, so no rail piece is longer than 5.4 um
   * - M6, M7 straps
     - 0.544 um every 10.8 um for each rail
     - 0.544 um every 5.4 um for each rail
   * - M8, M9 straps
     - 1.8 um every 10.8 um for each rail (33% covered)
     - 1.6 um every 5.4 um for each rail (59% covered), with the 1.1 um spacing that wide M8 and M9 need
   * - macro grid halo
     - 2.0 um, equal to the rows'
     - 1.6 um, so that the core straps run past the last rail beside a macro

M5 carried 10.7% of the global-route demand and M7 1.3% in the clean pass, so the denser straps had room.
Spreading the cells was judged at placement: a density of 0.50 in place of 0.60 filled the empty corners,
but took the slack after placement from +16.8 to +7.1 ps and the wire length up by 11% (trial on the
netlist of f528b05). Since the grid alone met the limit with 0.8% to spare, the density stayed at 0.60.

The grid was first judged on the routed database of the clean pass, with its power grid removed and built
again by the new ``pdn.tcl`` in a scratch session, its power sources generated from that grid, and the
sign-off command's ``ir`` check alone (``signoff run --only ir`` with a scratch configuration that names that
database and those sources). The same run on the unchanged database reproduced the clean pass's figures.

.. list-table::
   :header-rows: 1

   * - run
     - VDD worst
     - VSS worst
     - VDD average
   * - clean pass, sign-off
     - 3.34% (23.4 mV)
     - 3.12% (21.8 mV)
     - 0.52%
   * - clean pass database with the new grid, ``--only ir``
     - 1.15% (8.1 mV), at u_check_b.u_fifo.u_ram_low
     - 1.22% (8.5 mV), at u_check_a.u_fifo.u_ram_low
     - 0.15%
   * - the same, both bump arrays shifted by 25 um in x and y
     - 1.57% (11.0 mV), 12 bumps
     - 1.08% (7.6 mV), 15 bumps
     - 0.24%
   * - closing pass, sign-off ``ir``
     - 1.15% (8.1 mV)
     - 1.22% (8.5 mV)
     - 0.15%
   * - closing pass, both bump arrays shifted by 25 um in x and y, ``--only ir``
     - 1.57% (11.0 mV), at u_check_a.u_fifo.u_ram_low
     - 1.14% (8.0 mV), at clkbuf_sram_u_check_b_u_fifo_u_ram_low
     - 0.24%
   * - release run, sign-off ``ir``
     - 1.15% (8.1 mV), at u_check_b.u_fifo.u_ram_low
     - 1.21% (8.5 mV), at u_check_a.u_fifo.u_ram_low
     - 0.16%
   * - release run, both bump arrays shifted by 25 um in x and y, ``--only ir`` (``release.rst``)
     - 1.57% (11.0 mV), at u_check_a.u_fifo.u_ram_low
     - 0.99% (7.0 mV), at clkbuf_sram_u_check_b_u_fifo_u_ram_low
     - 0.24%

The worst points now lie at the edge FIFOs' own supply pins, and no tile of the cells reaches 10 mV at the
sign-off alignment. The shifted run used power sources written by ``BUMP_SHIFT=25 make power-sources`` on the
closing pass's grid and a scratch configuration that names them; the committed sources belong to the
centred arrays. All figures rest on the macros' typical views and are estimates.

VDD, closing pass::

      140    1    1    2    1    .    2    6    .    2    3    5    .    .    .    .    .    4    3    .    1    1    1    1
      130    1    1    2    2    .    2    4    .    2    3    6    .    .    .    .    .    2    2    .    2    2    1    1
      120    1    1    2    1    .    2    5    .    2    4    3    .    3    .    .    .    2    2    .    1    1    1    1
      110    0    1    1    1    .    2    1    .    2    3    4    .    .    .    .    .    2    2    .    1    1    0    0
      100    0    1    2    2    2    2    3    2    2    2    4    .    .    .    .    2    3    2    2    2    2    1    1
       90    1    1    2    1    .    2    3    .    2    2    5    1    3    2    2    .    3    3    .    2    2    1    1
       80    1    1    1    1    .    3    5    .    2    3    2    2    2    2    2    .    4    3    .    3    2    1    1
       70    1    1    1    1    .    2    5    .    2    3    1    1    2    2    2    .    4    2    .    2    2    1    0
       60    0    1    1    1    1    2    3    3    3    2    1    2    3    4    4    2    3    2    2    2    2    1    1
       50    0    1    1    1    1    1    1    2    2    2    1    1    2    2    2    2    1    2    2    2    1    1    1
       40    1    1    2    1    2    2    3    3    2    2    2    2    3    3    3    2    2    2    2    1    1    2    1
       30    1    1    2    2    2    2    3    4    4    3    2    3    4    4    4    3    2    2    3    2    2    1    1
       20    1    1    1    2    2    2    2    .    5    3    2    2    4    7    .    .    5    2    2    2    1    0    0
       10    0    0    1    1    1    1    6    .    8    3    2    1    3    4    8    6    2    1    1    1    0    0    0
        0    0    0    0    0    0    1    1    .    3    4    1    1    3    4    .    .    2    0    0    0    0    0    0

VSS, closing pass::

      140    0    0    1    0    .    6    6    .    1    1    4    .    .    .    .    .    3    3    .    0    1    1    1
      130    1    1    1    1    .    3    4    .    1    2    5    .    .    .    .    .    2    2    .    1    1    1    1
      120    1    1    1    1    .    4    5    .    2    2    3    .    3    .    .    .    3    2    .    1    1    1    1
      110    1    1    1    1    .    5    2    .    2    3    4    .    .    .    .    .    3    3    .    2    2    1    1
      100    1    1    2    1    1    6    4    2    2    3    6    .    .    .    .    2    5    3    2    2    2    2    1
       90    1    1    1    1    .    4    3    .    1    2    5    2    3    1    1    .    4    3    .    2    2    2    2
       80    1    1    1    0    .    4    5    .    1    1    2    2    1    1    1    .    4    2    .    2    2    1    1
       70    1    1    1    1    .    3    5    .    1    2    1    1    1    1    1    .    5    2    .    2    2    1    1
       60    1    1    1    1    1    5    4    3    3    2    2    3    3    5    5    4    3    3    2    2    2    2    2
       50    1    1    1    1    1    2    2    2    2    2    2    2    2    2    2    2    3    2    2    2    2    2    2
       40    1    2    2    1    2    3    3    2    1    1    2    3    2    1    2    2    2    2    1    1    2    2    2
       30    2    1    1    1    2    3    3    3    2    1    2    3    3    3    2    3    3    2    2    2    2    2    2
       20    2    2    2    2    4    5    5    .    3    3    3    3    4    7    .    .    7    4    2    2    2    1    1
       10    1    1    2    2    4    5    9    .    8    5    4    4    5    6    8    8    5    4    3    2    2    1    1
        0    1    2    2    2    3    5    5    .    5    5    4    4    6    6    .    .    6    4    3    2    2    1    1

VDD, closing pass with both arrays shifted by half a pitch::

      140    0    0    1    0    .    1    5    .    0    1    4    .    .    .    .    .    3    2    .    0    0    0    0
      130    1    1    1    1    .    2    3    .    1    2    5    .    .    .    .    .    2    1    .    1    1    0    0
      120    1    1    1    1    .    2    5    .    1    3    3    .    3    .    .    .    3    2    .    1    1    1    1
      110    1    1    1    1    .    3    2    .    2    3    4    .    .    .    .    .    3    2    .    2    1    1    1
      100    1    1    2    1    1    3    4    2    2    2    5    .    .    .    .    2    4    2    1    2    2    1    1
       90    1    1    2    1    .    2    3    .    1    2    5    2    3    1    1    .    3    2    .    2    2    1    1
       80    1    1    1    1    .    3    5    .    1    2    2    2    1    1    1    .    4    2    .    2    2    1    1
       70    1    1    1    1    .    2    6    .    2    2    2    1    2    2    2    .    5    2    .    2    2    1    1
       60    1    1    1    1    1    2    4    3    3    2    2    3    3    4    4    3    5    3    2    2    2    2    2
       50    1    1    1    1    1    2    2    2    2    2    2    2    2    2    2    2    3    2    2    2    2    2    2
       40    2    2    2    1    2    3    3    3    1    1    2    3    2    1    2    3    3    2    1    1    2    2    2
       30    2    2    2    1    2    4    4    4    2    2    3    4    3    3    3    3    3    3    2    2    2    2    2
       20    2    2    2    3    4    6    6    .    5    5    4    4    5    7    .    .    8    4    3    2    2    1    1
       10    2    2    3    3    5    6   11    .   10    6    5    5    6    7   11   11    7    5    3    2    2    2    1
        0    2    2    2    3    4    7    7    .    7    7    5    5    7    7    .    .    7    5    3    2    2    2    1

VSS, closing pass with both arrays shifted by half a pitch::

      140    1    1    2    1    .    6    6    .    2    3    5    .    .    .    .    .    3    4    .    1    1    1    1
      130    1    1    2    1    .    3    4    .    2    3    6    .    .    .    .    .    2    2    .    2    2    1    1
      120    0    1    2    1    .    4    5    .    2    3    3    .    3    .    .    .    2    2    .    1    1    1    0
      110    0    0    1    1    .    4    1    .    2    3    4    .    .    .    .    .    1    2    .    1    1    0    0
      100    1    1    2    2    3    6    3    3    2    3    6    .    .    .    .    2    4    3    3    2    2    1    1
       90    1    1    2    2    .    4    4    .    2    3    5    2    3    2    2    .    4    3    .    2    2    1    1
       80    1    1    2    1    .    4    5    .    2    3    3    2    2    2    2    .    4    3    .    3    3    1    1
       70    1    1    2    1    .    2    5    .    2    3    2    1    2    2    2    .    4    3    .    2    2    1    1
       60    0    1    1    1    1    4    3    3    3    2    1    2    3    5    5    3    2    2    2    2    2    1    1
       50    0    0    1    1    1    2    1    2    3    2    2    1    2    3    2    2    2    2    2    2    1    1    1
       40    1    1    2    1    2    2    3    3    2    2    2    3    3    3    3    3    2    2    2    2    1    2    1
       30    1    1    1    2    2    2    3    4    3    3    3    3    4    4    3    3    2    2    2    2    2    1    1
       20    1    1    1    1    2    2    2    .    4    3    2    3    4    8    .    .    5    2    2    1    1    0    0
       10    0    0    1    1    1    1    5    .    7    3    2    2    3    4    7    4    1    1    1    1    0    0    0
        0    0    0    0    0    0    1    1    .    3    3    1    1    3    4    .    .    1    0    0    0    0    0    0
