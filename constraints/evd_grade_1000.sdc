# Oyapock-EVD speed grade of releases 1.2 and 1.3: 1.0 GHz
# Read before each mode's SDC, which takes the core clock's period and its
# one-period bounds from here (ps)
set core_period 1000
