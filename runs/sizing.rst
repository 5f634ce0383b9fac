================================================================================
First Synthesis and the Sizing Parameter
================================================================================

The first full-size synthesis of the tile at ``EVALS_PER_TILE`` = 8 gave
22,852 cells and 6,305 registers, against the plan's estimate of 37,000
cells. Synthesis of the same RTL at 4 and 10 evaluators gave 11,997 and
28,674 cells. The first synthesis of the top, with the tile as a black box,
gave 39,641 cells and 12,768 registers.

Because both figures lie below the estimates, the sizing parameter was set to
10, the top of its accepted range: 8 x 28,674 + 40,984 = 270,376 synthesized
cells in all (the top's count is from its synthesis after the first timing
fixes). The specification records the counts (Malindi-WMR Block
Specification, section 10).

The same top synthesis missed the clock by 284 ps on the flattener's
homography divider, fed by a window select. Synthesis relaxes the whole clock
when one path misses by far, so that path was repipelined first. The next
synthesis missed by 67 ps, in the scheduler's coefficient word, by the
synthesis estimate before repair.

The register counts also set the scan ports. The tile's 7,775 registers need
16 chains of at most 500. The top's first placement stopped at the floorplan
with 24 chains planned (27 needed), so the top now has 29: 16 in the west
region, 12 in the east region and one for clk_cfg.
