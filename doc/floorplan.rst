Engine floorplan
================

The LFE5U-85F has its MULT18X18D multipliers in three rows (10, 34 and 58)
and its DP16KD block RAMs in four rows (22, 46, 70 and 82), 52 of each per
row and four of each in every group of nine columns. Each engine needs ten
multipliers, one more for the curvature upgrade, and ten block RAMs. We give
every engine the columns of eleven multipliers in row 34 or 58 and of the
block RAMs in the row twelve below, so an engine's address multipliers,
parameter memory, tile banks and interpolation sit within one band of 24
rows. Four engines share a band, and columns 51 to 70 between the second and
third engine of each band are left to the scheduler.

Regions
-------

======  =======  =====  ============  ============  ==========
Engine  Columns  Rows   MULT18X18D    DP16KD        LUT4 sites
======  =======  =====  ============  ============  ==========
0       1-26     52-75  11 in row 58  11 in row 70  4,400
1       27-50    52-75  11 in row 58  10 in row 70  4,224
2       71-96    52-75  11 in row 58  12 in row 70  4,576
3       97-124   52-75  11 in row 58  11 in row 70  4,928
4       1-26     28-51  11 in row 34  11 in row 46  4,400
5       27-50    28-51  11 in row 34  10 in row 46  4,224
6       71-96    28-51  11 in row 34  12 in row 46  4,576
7       97-124   28-51  11 in row 34  11 in row 46  4,928
======  =======  =====  ============  ============  ==========

One engine uses about 2,280 LUT4 and 2,800 flip-flops (out-of-context run 6
in ``runs/ooc-engine.md``), which is about half of the smallest region, so
the upgrade's 300 LUTs fit with room to spare. The two bands take 88 of the
104 multiplier sites of rows 34 and 58. The scheduler's 15 multipliers fill
15 of the 16 sites in columns 51 to 70, the compare's eight partial products
in row 58 and the three squares, three score terms and the region-size
product in row 34. That leaves exactly the upgrade's site free in every
engine region.

Middle columns
--------------

The scheduler and the engine side of the tile distribution talk to every
engine, so we keep them in columns 51 to 70. The scheduler's multipliers
alone did not hold either unit there. On seed 2 of the fourth place and route
only 16% of the scheduler's cells and 0.2% of the tile distribution's were
placed in columns 51 to 70 and rows 28 to 75, and the tile distribution's four return FIFO block RAMs had gone to
row 22, outside both bands. The block RAMs of both units are therefore fixed
in row 46, halfway between the scheduler's two multiplier rows:

=======  ==========================================  =============
Column   Block RAM                                   Unit
=======  ==========================================  =============
53       job store                                   scheduler
55       result FIFO                                 scheduler
58, 60   channel 0 return FIFO, both halves          tile distribution
62, 64   channel 1 return FIFO, both halves          tile distribution
=======  ==========================================  =============

Sites 51 and 69 of row 46 and the eight middle sites of row 70 stay free.
None of these sites lies in an engine region, so the upgrade room of every
region is unchanged. Note that the write side of the return FIFOs runs on
sys_clk, so the tile fetch logic and the SDRAM read data are drawn to the
middle as well.

How it is applied
-----------------

``flow/floorplan.py`` runs inside nextpnr-ecp5 as the ``--pre-place`` script
of ``make pnr``. It fixes the BEL of every engine multiplier and block RAM, in
pipeline order from the left of the region (the four address multipliers by
the parameter memory, then the interpolation, gain and sum products by the
tile banks), those of the scheduler and the block RAMs of the tile
distribution. A block RAM of either middle unit without a place in the table
above stops the run. The rightmost multiplier site of
each region stays free. The engine's logic is not fenced. It follows its
pinned cells, because most of its nets end on them. The script writes the
capacity of each region to ``floorplan.json`` beside the routed design.

We tried fencing the logic as well, with ``createRectangularRegion`` and
``constrainCellToRegion`` on every engine cell:

* ``--placer heap`` stopped after about 20 minutes with "Unable to find
  legal placement for all cells" (netlist of 7c753d8, no pinned blocks).
* ``--placer static`` had not finished its strict legalisation of 58,999
  cells six minutes after starting it and was stopped (7c753d8, no pinned
  blocks).
* ``--placer static`` with the hard blocks pinned placed and routed seed 3 of
  fbf6bdd with every engine inside its region. engine_clk fell to 74.78 MHz,
  because the scheduler and the tile distribution were pushed out of both
  bands and their load request path crossed the device.

The fencing stays in the script behind ``FLOORPLAN_REGIONS=1``. The request
handshake is now registered and the middle units have fixed block RAMs, but
no fenced run has been made since. The simulated-annealing placer was not tried on the
whole image.

Result
------

On the three seeds of fbf6bdd every region kept its free multiplier and at
least 1,257 free LUT4 sites, counted over the cells of every unit placed in
it. Only 31 to 67% of each engine's cells were placed inside its region, and
the worst engine_clk paths of seeds 2 and 3 run between control cells of one
engine placed up to 85 columns apart. The figures and the placement picture
are in ``runs/engclk-closure.md``.

Check
-----

The routed design is checked against the plan with::

    python3 flow/floorplan.py build/pnr/seed1/routed.json build/pnr/seed1/floorplan.json

The check fails when an engine's block RAM or multiplier lies outside its
region, when a region has fewer than 300 free LUT4 sites or no free
multiplier, when the design has no cells of an engine, or when a block RAM or
multiplier of the scheduler or the tile distribution lies outside columns 51
to 70 and rows 28 to 75. It prints the free sites of each kind, the share of
each engine's cells placed inside its region and the share of each middle
unit's cells placed in the middle columns. A region report written before the
middle block RAMs were fixed has no middle box and fails the check.
