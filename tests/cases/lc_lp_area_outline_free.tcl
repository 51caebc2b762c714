# OUTLINE LEFT FREE TO GROW ON A MISS
set gate_outline_fixed 0
