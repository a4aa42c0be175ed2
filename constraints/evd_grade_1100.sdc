# Oyapock-EVD speed grade evd_1100: 1.1 GHz
# Read before each mode's SDC, which takes the core clock's period and its
# one-period bounds from here (ps)
set core_period 909
