Drop across the range of bump offsets
=====================================

Sign-off analyses the drop with the SoC's bump columns 15.066 um east of the
block's west edge, modulo 20 um. ``flow/power_sources.py`` finds that every
origin from 10.368 to 19.818 um gives each of the 20 SRAMs three or more feed
points of each net, but a count of feed points says little about the drop, so
we analysed the ends of that range on both revisions.

``flow/bump_range.py`` takes the solver scripts of a full sign-off, replaces
their sources with the feed points that ``flow/power_sources.py --origin``
writes for another origin, runs them as sign-off does and judges the voltage
files the same way (worst load instance, VDD against 0.7 V, VSS against 0 V).
Before any other origin, we reran route4's scripts with their own sources and
got its figures to the last digit:

.. code-block:: text

   feed points of sign-off kept
   pass drop/VDD: 2.507 % (at most 3), 17.5 mV at g_bank[12].u_bank.u_ram.u_ram (144.332, 108.768)
   pass drop/VSS: 2.1293 % (at most 3), 14.9 mV at g_bank[11].u_bank.u_ram.u_ram (127.376, 108.384)

The scripts of the ECO's sign-off (eco-route4) gave the same two lines. At
15.066 um the script writes sources equal to sign-off's on both revisions,
which checks the conversion from feed points to the solver's boxes. Each
origin was then run like this, with both nets solved side by side:

.. code-block:: text

   python3 flow/bump_range.py --ir build/signoff/frangipani_pmu/ir --origin 10.368 --work build/bump_range/frangipani_pmu/10.368 \
       --def build/signoff/frangipani_pmu/layout/final.def --settings flow/config.mk --lef $(PLATFORM_LEFS) \
       --limits signoff/frangipani_pmu.limits.toml

Results
-------

Both ends pass on both revisions, and so do two origins in between that we
added on the base revision. The worst instance is always a bank SRAM in the
upper row (``g_bank[N].u_bank.u_ram.u_ram``, shortened below).

.. list-table::
   :header-rows: 1

   * - Revision
     - Origin
     - VDD
     - VSS
     - Worst instance (VDD, VSS)
   * - route4
     - 10.368 um
     - 2.14%
     - 1.96%
     - ``g_bank[9]`` (60.47, 108.768), ``g_bank[15]`` (261.188, 108.384)
   * - route4
     - 12.690 um
     - 1.95%
     - 1.96%
     - ``g_bank[10]`` (77.426, 108.768), ``g_bank[15]``
   * - route4
     - 15.066 um
     - 2.51%
     - 2.13%
     - ``g_bank[12]`` (144.332, 108.768), ``g_bank[11]`` (127.376, 108.384)
   * - route4
     - 17.442 um
     - 2.53%
     - 2.17%
     - ``g_bank[12]``, ``g_bank[11]``
   * - route4
     - 19.818 um
     - 2.08%
     - 1.76%
     - ``g_bank[8]`` (10.52, 108.768), ``g_bank[13]`` (194.282, 108.384)
   * - ECO
     - 10.368 um
     - 2.14%
     - 1.96%
     - as route4
   * - ECO
     - 15.066 um
     - 2.51%
     - 2.13%
     - as route4
   * - ECO
     - 19.818 um
     - 2.08%
     - 1.76%
     - as route4

The ECO kept the base's SRAM placement and grid, and the SRAMs draw most of
the current, so its figures match route4's to every printed digit. The chosen origin is not the best one for the drop: it is the
middle of the origins with the most feed points, while the drop depends on
whether the straps nearest the worst SRAM's draw point get a bump. The worst
figure we found is 2.53% on VDD at 17.442 um.

The range shown to pass is therefore the whole of 10.368 to 19.818 um, with
at least 0.47% of the 3% budget left on VDD and 0.83% on VSS.

Not checked
-----------

The drop was solved at five origins, not at every site in between. It moves
in steps as straps gain or lose a bump, and a step between two samples could
in principle be larger than the margin above. The ECO was run at the ends and at 15.066 um only. Origins
outside the range, a vertical shift of the bump rows and any resistance of
the bumps themselves were not analysed.
