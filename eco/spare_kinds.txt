# One spare group, in its order along the row: kind, master, count. Each
# kind is the design's most used size of that function, in LVT.
inv    INVx1_ASAP7_75t_L     2
nand2  NAND2x1_ASAP7_75t_L   1
nor2   NOR2x1_ASAP7_75t_L    1
aoi22  AOI22x1_ASAP7_75t_L   1
xor2   XOR2x2_ASAP7_75t_L    1
tie    TIELOx1_ASAP7_75t_L   1
sdfh   SDFHx1_ASAP7_75t_L    1
oai22  OAI22x1_ASAP7_75t_L   1
buf    BUFx2_ASAP7_75t_L     1
nand2  NAND2x1_ASAP7_75t_L   1
nor2   NOR2x1_ASAP7_75t_L    1
inv    INVx1_ASAP7_75t_L     1
