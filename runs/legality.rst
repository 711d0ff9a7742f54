.. ==========================================================================
.. legality.rst : the top's own legality check, runs legal-1 to legal-4
.. ==========================================================================

==================================
Legality of the top's own cells
==================================

1 Check
=======

The sign-off command's legality item of the top runs OpenROAD's
``check_placement`` (record "The tile's L on a declared OVERLAP layer",
section 2). It fails its padding test once at each of the eight tiles,
because that test scans a block's bounding box and the notch holds the
top's cells. Both ``placement:legal`` rows of ``signoff/pending`` therefore
count every other failure of the item as open, and the overlap check
(``make overlap-cluster``) looks only at cells on an L, Ls that overlap and
Ls past the die edge.

``make legal-cluster`` runs the same OpenROAD check on the top's own cells
in a session of its own (``scripts/check_legality.tcl``). The session reads
the kit's technology LEF and the cell LEFs of the top's flavours, the
layout's view of the tile and the routed DEF. The tiles are found as the
instances of the view's one macro. Each tile's L is taken from the view's
M1 obstruction, turned with the tile as the floorplan turns it. The tile is
then removed and every rectangle of its L becomes a fixed block of its own
size, so that no block has a notch. ``check_placement -verbose`` then runs,
and the count of each of its tests is read from the markers it leaves.
``make legal-eco1`` runs the same check on the ECO's routed top.

The check passes only when every count is zero and ``check_placement``
returned no error. It fails on a missing or unreadable input, a view that
does not hold one macro, a layout without a tile, a tile that is not
placed, an error other than DPL-0033, a test whose markers it does not
know, and counts that disagree with the command's return. The make rule
fails unless the session exits 0 with ``check_legality: pass`` as its last
line, within 1,800 s.

The blocks carry no pins and no edge types, so the blocked-layers and
edge-spacing tests of the tiles themselves are not repeated. The first can
only fail for a tile with a signal pin on M1 to M3, and the second only for
a tile with edge types, so the check stops on either. The view's pins lie
on M4 to M6 and it gives no edge types.

2 Construction of the obstacle
==============================

Four ways of giving ``check_placement`` the L were tried on the good case
and on case ``on_l`` of ``tests/cases/legality``, in which a cell lies on
the arm of a flipped tile over rows that run under it. The table gives the
result of each.

==============================  ============================  ===============================
Tile given as                   ``good``                      ``on_l``
==============================  ============================  ===============================
the layout's cover view         pass                          pass, the cell is not seen
block, L on the OVERLAP layer   padding fails at both tiles   overlap 1, padding fails at both
                                                              tiles
hard blockages over the L       pass                          in rows 1
fixed blocks over the L         pass                          overlap 1, padding 1 on the
                                                              block ``tile_b_l1``
==============================  ============================  ===============================

The second row reads the run-time technology LEF, and it shows on a small
case the padding behaviour that the record "The tile's L on a declared
OVERLAP layer" gives in section 5 as read in the source only. Blockages
report a cell on the L as off its rows, like a cell past the core, while
the fixed blocks name the L that the cell lies on, so the check uses them.

On the routed top no row runs under an L, since the rows are cut around
each L and its margin. A cell moved onto an L there fails the in-rows test
and not the overlap test (run legal-3). Where rows run under an L, as in
case ``on_l``, the fixed block gives the overlap. The cell fails in both
layouts.

3 Cases
=======

``make legal-cases`` runs the check on the layouts of
``tests/cases/legality`` and takes about 2 s, so it runs in CI beside
``make overlap-cases``. ``good.def`` is written by hand, with two tiles (one
flipped), cells in both notches and the channels, a fenced region and one
net. ``make_cases.py`` writes each bad case from it with one change, and
the target stops if a committed case differs from what it would write. Two
views of the tile with a pin on M2 and with an edge type test the stops of
section 1. Each bad case must fail on its own test. The table gives the
line that each failed with.

===================  ==========================================  ==================================
Case                 Change                                      Failed with
===================  ==========================================  ==================================
``overlap``          a cell moved onto another                   overlap 1, padding 1
``off_row``          a cell half a row off its row               site aligned 1
``off_site``         a cell half a site off the site grid        site aligned 1
``on_l``             a cell on the arm of the flipped tile       overlap 1, padding 1
``outside_core``     a cell past the end of its row              in rows 1
``region``           a fenced cell moved out of its region       region 1
``unplaced``         a cell left unplaced                        site aligned 1
``blocked``          a supply stripe on M2 over a cell           blocked layers 1
``tile_unplaced``    a tile left unplaced                        tile tile_a is not placed
``no_tile``          no tile in the layout                       no instance of drp_tile
``tile_pin_m2.lef``  the good case with a tile pin on M2         pin link_in ... is on M2
``tile_edge.lef``    the good case with a tile edge type         ... gives the tile edge types
===================  ==========================================  ==================================

The lines of case ``on_l`` read:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    tile_b_l1 (tile_b_l1) overlaps channel_mid (INVx1_ASAP7_75t_L)
   [WARNING DPL-0011] Padding check failed (1).
    tile_b_l1
   FIGURE overlap 1
   check_legality: FAIL

With the tiles kept as covers and no blocks, case ``on_l`` passed the
check and the case list ended with 12 of 13 as expected.

4 Results
=========

Runs legal-1 and legal-2 read the routed tops of release 1.1 and of ECO 1,
named by the checksums of their DEFs in the table below, with the check of
this record on commit ``ffcb1a5``:

.. code-block:: text

   make legal-cluster LEGAL_OUT=OUT
   make legal-eco1 LEGAL_OUT=OUT

Runs legal-3 and legal-4 are the same check on copies of these DEFs with
planted faults. In legal-3 one cell of release 1.1's top was moved onto
another, one 135 nm up off its row and one onto tile 0's L. In legal-4 the
ECO's new cell ``eco1_g1`` was moved onto ``eco1_g10``, and ``eco1_g100``
135 nm up off its row. The table gives the results.

=========  ===================  ================  =====  =======  ==================================  ======
Run        Layout               DEF SHA-256       Tiles  Cells    Failures                            Time
=========  ===================  ================  =====  =======  ==================================  ======
legal-1    release 1.1, routed  ``eeda498996f9``  8      165,595  none, pass                          6 s
legal-2    ECO 1, routed        ``344260711819``  8      165,397  none, pass                          6 s
legal-3    legal-1, 3 planted   copy              8      165,595  in rows 1, overlap 2, padding 2,    6 s
                                                                  site aligned 1
legal-4    legal-2, 2 planted   copy              8      165,397  overlap 1, padding 1, site aligned  5 s
                                                                  1
legal-5    ECO 1, run eco1-5    ``72d4e5ca407f``  8      165,412  none, pass                          5 s
=========  ===================  ================  =====  =======  ==================================  ======

Run legal-5 is ``make legal-eco1`` on the ECO's layout of run eco1-5
(``runs/eco_1.rst``, section 8), which replaced the layout of legal-2, on
commit ``818d057``.

The lines of run legal-3 read:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1).
    _36353_
   [WARNING DPL-0005] Overlap check failed (2).
    _31168_ (INVx1_ASAP7_75t_R) overlaps _27248_ (INVx1_ASAP7_75t_L)
    _31173_ (INVx1_ASAP7_75t_R) overlaps _27248_ (INVx1_ASAP7_75t_L)
   [WARNING DPL-0006] Site aligned check failed (1).
    _33082_

The cell moved 54 nm past ``_31168_`` also covers its neighbour, so the
overlap test counts two. In runs legal-1 and legal-2 the session held
650 MB at most. ``make overlap-cluster`` and ``make overlap-eco1`` pass on
the same two DEFs with the same cell counts.

5 Not covered
=============

The check does not read the sign-off report, so it cannot show that the
item's failures are exactly the eight padding failures of the tiles. It
shows that the top's own cells pass every test of the same check, and it
stands in for the item only as far as the item runs ``check_placement``, as
the record named in section 1 states. The tiles' padding test is not repeated over the notch,
where the specification places the top's cells, and over the L the blocks
repeat it.

The one-site-gap test did not fail on a case with a one-site gap, with or
without the option ``-disallow_one_site_gaps``, which the installed OpenROAD
takes as deprecated (DPL-0004 warns). As read in OpenROAD's source, the
test is off when the kit has a cell one site wide, as ``FILLERxp5`` is. The
kit's LEFs hold no cell edge-spacing table, so that test cannot fail
either. Both
tests have no bad case, and the test of placed status has none of its own,
because an unplaced cell fails site alignment first. The sign-off item
itself was not run, and no whole sign-off was run.
