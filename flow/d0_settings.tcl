# FLOORPLAN
# D0's channel width was derived from its cell area at RTL freeze (1,376,479 um2 at 55%, 2134.40 x 2989.28 um) and
# is held from then on, as A0's is.
set channel_width 324.30
