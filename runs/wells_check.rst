N-well taps of the merged top layout
====================================

On the layouts before the tile's rebuild, the sign-off ``lvs`` check of
``rxeq_top`` failed its item ``wells`` with 2016 n-wells that reach no tap,
all inside the eight ``rxeq_lane`` instances (8 x 252). The tiles' taps were
``TAPCELL_ASAP7_75t_L`` and the top's ``TAPCELL_ASAP7_75t_R``, and the
command took as taps only the masters that the top itself instantiates: the
cross-check below, which hides the tile's tap master by renaming it,
reproduces its count. The tile's own sign-off passed the same item on the
same tile layout. ``make wells-check`` (``scripts/wells_check.py``) stood in
for the item at the top. It reads the merged layout flat, tiles included,
and it passes. With one tap master at both levels the command's item passes
as well (last two rows of the results).

Method
------

Layers are those of the platform's KLayout DRC deck, which match the kit's
layer map: n-well 1/0, active 11/0 and n-select 12/0. Every n-well shape
under the top cell is merged into regions. Tap cells are found by name
(``TAPCELL_ASAP7_75t_*`` and ``TAPCELL_WITH_FILLER_ASAP7_75t_*``) at any
depth. The n-well contact of a tap is its own active and n-select inside the
n-well, taken from the tap's layout in top coordinates, not its outline. A
region is tapped when it overlaps at least one contact. The script fails on
a missing or unreadable file, a missing layer, no n-well, no placed tap cell,
a tap master without an n-well contact, or any untapped region.

Results
-------

===============  ============  =========  ===========  ========  ======  ======
layout           date          n-well     regions      tap       result  time
                               shapes                  cells
===============  ============  =========  ===========  ========  ======  ======
tile, ``eco``    20 Dec 22:25  40,226     252          1,261     PASS    2 s
top, ``eco``     21 Dec 03:01  740,454    2,744        15,517    PASS    14-21 s
top, ``eco``     21 Dec 04:23  740,463    2,744        15,517    PASS    25 s
tile, 58%        21 Dec        42,891     252          1,261     PASS    3 s
top, 58%         21 Dec        791,402    2,744        15,646    PASS    26 s
===============  ============  =========  ===========  ========  ======  ======

.. code-block:: text

   tap cells: 15517 placed (TAPCELL_ASAP7_75t_L 10088, TAPCELL_ASAP7_75t_R 5429), 15517 n-well contacts
   n-well 1/0: 740454 shapes, 2744 merged regions in the layout
   PASS: all 2744 n-well regions reach a tap cell (13.7 s)

The second top row is the layout after the repair round that split a clock
leaf (commit 8cb4b65), which the top's second whole sign-off run judged.

The last two rows are the tile at the 58% outline and the top around it
(run Top around the tile at the 58% outline), where both levels use one tap
master::

   tap cells: 15646 placed (TAPCELL_ASAP7_75t_R 15646), 15646 n-well contacts
   n-well 1/0: 791402 shapes, 2744 merged regions in the layout
   PASS: all 2744 n-well regions reach a tap cell (25.5 s)

On that layout the sign-off command's own ``wells`` item passes too
(``lvs`` 7 of 7 in the top's whole sign-off run), so the cause described
below, the tiles' taps being of a master that the top does not instantiate,
is confirmed, and the pending row is removed. ``make wells-check`` stays in
``make signoff`` as an own check of the merged layout.

Each tile outline holds exactly 252 regions, every one of them inside the
outline, so no tile n-well merges with a top row. The remaining 728 regions
are the top's own rows, tapped by the top's 5,429 ``TAPCELL_ASAP7_75t_R``.
With ``--box`` set to the outline of ``u_lane`` at (298.944, 17.28) the
check passes on 252 regions and 1,261 contacts.

As a cross-check, the tile's tap master was renamed in a copy of the top
layout, which leaves its shapes in place but hides it as a tap, as the
sign-off command sees the tiles. The check then fails 2016 of 2744 regions,
all 33.696 um wide tile rows, which is the sign-off's count.

Failing inputs
--------------

``make wells-check-test`` (``tests/test_wells_check.py``) edits the tile's
layout into a scratch folder and expects a failure for each of these. It
passed 8 of 8 in 38 s, and every case fails when its input layout is
missing.

================================================  ==============================================
input                                             expected result
================================================  ==============================================
tile and top as built                             PASS
missing file                                      FAIL, layout is missing
tap cells deleted                                 FAIL, no tap cell
tap instances below 60 um deleted                 FAIL on 110 of 252 regions, all below 60 um
same, window above 61 um                          PASS
same, window below 59 um                          FAIL
tap masters without their active shapes           FAIL, tap cell has no n-well contact
n-well layer deleted                              FAIL, no n-well layer 1/0
window with no n-well                             FAIL, no n-well in the window
================================================  ==============================================

Not checked
-----------

The check asks only whether a region holds a tap. It does not measure the
distance from any point of the well to its nearest tap, which the flows
bound by placement alone (a tap at least every 20 um of row in the top and
every 25 um in the tile). The SRAM macros have no layout in the
merged GDS, so their wells are not seen. Taps are recognized by cell name, so
a tap drawn outside a tap cell is not counted, and the tap's connection to
VDD in metal is left to LVS.
