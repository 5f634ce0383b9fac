================================================================================
Top Level, First Placement
================================================================================

The top was first placed from its full-size netlist (41,969 cells, 12,926
registers) with a stand-in view of the tile at the plan's 42.12 x 224.1 um,
because the tile's own views did not exist yet. The floorplan stopped first:
the scan plan needed 27 chains of at most 500 flops (15 in the west region,
11 in the east region, one for clk_cfg) and the package gave 24. With the
chain count raised, placement reached -21.8 ps at SS with ideal clocks, hold
+16.9 ps, global placement overflow 0.098, and utilization 54.0% of the area
left for standard cells.

The worst path ran in the flattener's homography multiplier, from a partial
product bit to its accumulator. The utilization was low because the regions
were sized for 15% growth before the clock tree and repair. The die came to
482.5 x 236.5 um, with a west region of 68.3 um and an east region of
32.4 um.
