# MOUTH BLOCKAGES PAST THE ROOM
# Full blockages 400 um west of the d0 to d2 mouths, about 113,000 um2, several times the room that
# the low-power synthesis leaves at 0.560 of A0's core
set mouth_reach 400.0
set mouth_density 0.0
