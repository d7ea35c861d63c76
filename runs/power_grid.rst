M8 straps in the power grid
===========================

The plan puts the rails on M1 and M2 and the straps on M8 and M9. Our first
grid defined all four layers in one pdngen grid, with the rails joined to M9
by via stacks. On the first full floorplan pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.9610) - (299.3760, 121.5090) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen checks that each layer of a grid is crossed by the next layer up. Above
M2 that is M8, which runs parallel to the rails, so the whole core counts as an
unjoined channel. M9 alone passes the check.

We then built the rails, M9 and the SRAM connections first, and M8 in a second
pass with 1.2 um straps. That pass drew nothing (PDN-0232, "does not contain
any shapes or vias", then PDN-0233). Every stack from a rail to M9 leaves a
pad on M8, and a wide M8 strap lies over rails of both nets, so each strap met
a pad of the other net somewhere along its length. Straps of the other order
(M8 first, rails second) were drawn, but then every rail under an M8 strap of
the other net lost its stacks: 412 VDD and 352 VSS rail pieces were cut off and
``check_power_grid`` failed.

The fix keeps the two passes (rails, M9 and SRAMs first) and makes each M8
strap 0.1 um wide, centred on a rail of its own net. The M8 pitch of 5.94 um
is 11 rail pairs, so the VDD and VSS straps of a pair stand an odd number of
rows apart and each lands on its own kind of rail.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - One grid, M8 and M9 at 1.2 um
     - PDN-0179, no grid
   * - M9 first, M8 at 1.2 um in a second pass
     - PDN-0233, no M8
   * - M8 and M9 first, rails second
     - 412 VDD and 352 VSS rail pieces open
   * - M9 first, M8 at 0.1 um on same-net rails
     - VDD and VSS pass ``check_power_grid``

Not checked yet: the static drop of this grid under the sign-off sources, and
the DRC of the via stacks, whose cut pitch of 0.114 um follows the closing notes
for V6 and V8 but has not been through the deck.

Later runs found that the 0.24 um straps of ``m8_straps.rst``, drawn by this
second pass, lost nearly every piece to the other net's stacks, because the
offset put them beside the rails rather than on them. Release 1.2 draws M8 by
region after routing instead (``grid_repair.rst``), and the pdngen pass stays
as it was so that the released layouts rebuild unchanged.

