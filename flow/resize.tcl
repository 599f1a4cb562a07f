# Resize hook: a bound on fanout for the placement stage's repair_design
# repair_design builds the scan_en tree here, right after the chains are
# stitched, on wires estimated from placement. In run release_2.0's first
# build one of its leaves held 150 SE pins in a 13 x 25 um patch: 166 ps of
# slew on the estimate, 348 ps at SS and 351 ps at FF once routed and
# extracted, over the 320 ps limit, and a faster driver (SLVT) still left 346
# ps at FF, since the wire dominates. The tree's other leaves, of 70 to 84
# pins, routed at 200 to 260 ps. With this bound no leaf takes more than 80
# pins. It holds in this session only; the later stages' repairs keep their
# own limits.
set_max_fanout 80 [current_design]
