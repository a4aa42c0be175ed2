# Memory clock pins arrive this far before the flip-flop mean, in ps by
# memory and corner, as the specification's "Memory clocks" derives them
# (scripts/memory_windows.py on run rc-1's memory path reports); the
# windows of the 1.0 GHz grade, releases 1.2 and 1.3
# The core period that the windows were made at (ps)
set memory_windows_period 1000
set memory_windows {
  u_covbank0 {SS {-31 210} TT {0 201} FF {19 194}}
  u_covbank1 {SS {-35 194} TT {-2 188} FF {17 185}}
  u_covbank2 {SS {-14 189} TT {13 184} FF {29 182}}
  u_covbank3 {SS {-15 244} TT {10 223} FF {25 212}}
  u_covbank4 {SS {-31 216} TT {0 204} FF {19 197}}
  u_eigbank0 {SS {8 161} TT {27 162} FF {40 161}}
  u_eigbank1 {SS {21 161} TT {37 164} FF {47 163}}
  u_inbuf0 {SS {-8 168} TT {15 170} FF {29 168}}
  u_inbuf1 {SS {-9 171} TT {14 172} FF {28 169}}
  u_scratch {SS {8 153} TT {29 159} FF {43 161}}
}
