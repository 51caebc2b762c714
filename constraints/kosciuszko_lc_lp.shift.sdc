source constraints/kosciuszko_b.shift.sdc

# LOW-POWER GRADE, SCAN SHIFT MODE
# A0's scan shift mode. scan_en holds every clock gate open through its test enable, so the gated
# banks shift on every edge like the rest of their chains.
