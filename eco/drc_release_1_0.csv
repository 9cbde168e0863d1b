# markers per rule of the kit's deck, written by scripts/check_drc_die.py --counts
# the GDS of release 1.0 (commit 20f8bdb, make final), whole die in tiles of 25 um with 2 um of halo
rule,markers
ACTIVE.A.1A,0
ACTIVE.A.1B,0
ACTIVE.AUX.1,0
ACTIVE.AUX.1_edges,0
ACTIVE.AUX.3,0
ACTIVE.FIN.EX.1,0
ACTIVE.LUP.1,0
ACTIVE.S.1,0
ACTIVE.S.2A,0
ACTIVE.S.2B,0
ACTIVE.W.1,0
ACTIVE.W.2,0
ACTIVE.W.3,0
ACTIVE.WELL.EN.1,0
ACTIVE.WELL.S.4,0
FIN.AUX.1,0
FIN.S.1,0
FIN.W.1,0
FIN.W.1a,0
FIN.W.2,0
GATE.ACTIVE.EX.1,0
GATE.ACTIVE.EX.2,0
GATE.ACTIVE.S.4,9
GATE.AUX.1,0
GATE.AUX.2,0
GATE.AUX.3,0
GATE.S.1,0
GATE.S.2,0
GATE.S.3,0
GATE.W.1,0
GATE.W.2,0
GCUT.ACTIVE.S.1,0
GCUT.AUX.1,0
GCUT.AUX.2,0
GCUT.AUX.3,0
GCUT.GATE.EX.1,0
GCUT.GATE.S.2,0
GCUT.S.3,0
GCUT.W.1,0
LIG.A.1,0
LIG.GATE.A.3,0
LIG.GATE.A.4,0
LIG.GATE.AUX.1,0
LIG.GATE.EX.1,0
LIG.GATE.S.10,0
LIG.GCUT.S.11,0
LIG.LISD.A.2,0
LIG.LISD.OV.1,0
LIG.LISD.S.6,0
LIG.LISD.S.7,1608
LIG.LISD.S.9A,0
LIG.LISD.S.9B,0
LIG.S.1,0
LIG.S.3,0
LIG.S.4-5,10990
LIG.SDT.S.8,14
LIG.W.1,0
LISD.A.1,0
LISD.S.1,0
LISD.S.2,0
LISD.S.3-4,0
LISD.W.1,0
M1.A.1,0
M1.S.1,0
M1.S.2,11678
M1.S.3,0
M1.S.4-5,1
M1.S.6,332
M1.W.1,0
M2.A.1,0
M2.S.1,0
M2.S.2,0
M2.S.3,0
M2.S.4-5,0
M2.S.6,0
M2.W.1,0
M3.A.1,0
M3.S.1,0
M3.S.2,0
M3.S.3,0
M3.S.4-5,0
M3.S.6,0
M3.W.1,0
M4.AUX.3,0
M4.S.1,0
M4.S.2,0
M4.S.3,42
M4.S.4,14
M4.S.5,702
M4.W.1,0
M4.W.2,0
M4.W.3,0
M4.W.5,0
M5.AUX.3,0
M5.S.1,0
M5.S.2,0
M5.S.3,0
M5.S.4,0
M5.S.5,22
M5.W.1,0
M5.W.2,0
M5.W.3,0
M5.W.5,0
M6.AUX.3,0
M6.S.1,0
M6.S.2,0
M6.S.3,0
M6.S.4,0
M6.S.5,0
M6.W.1,0
M6.W.2,0
M6.W.3,0
M6.W.5,0
M7.AUX.3,0
M7.S.1,0
M7.S.2,0
M7.S.3,0
M7.S.4,0
M7.S.5,0
M7.W.1,0
M7.W.2,0
M7.W.3,0
M7.W.5,0
M8.A.1,0
M8.L.1,0
M8.S.1,0
M8.S.2,0
M8.S.3,0
M8.S.4,0
M8.S.5,0
M8.S.6,0
M8.S.7,0
M8.S.8,0
M8.W.1,0
M8.W.2,0
M8.W.3,0
M8.W.4,0
M8.W.5,0
M9.A.1,0
M9.L.1,0
M9.S.1,0
M9.S.2,0
M9.S.3,0
M9.S.4,0
M9.S.5,0
M9.S.6,0
M9.S.7,0
M9.S.8,0
M9.W.1,0
M9.W.2,0
M9.W.3,0
M9.W.4,0
M9.W.5,0
NSELECT.ACTIVE.EN.1,0
NSELECT.ACTIVE.EN.2,0
NSELECT.GATE.EX.1-2,0
NSELECT.PSELECT.AUX.1,0
NSELECT.W.1,0
NSELECT.W.2,0
PSELECT.ACTIVE.EN.1,0
PSELECT.ACTIVE.EN.2,0
PSELECT.GATE.EX.1-2,0
PSELECT.W.1,0
PSELECT.W.2,0
SDT.GATE.S.2,0
SDT.S.1,0
SDT.W.1,0
SDT.W.2,0
SDT.W.3,0
SRAM.ACTIVE.A.1A,0
SRAM.ACTIVE.A.1B,0
SRAM.ACTIVE.AUX.2,0
SRAM.ACTIVE.WELL.EN.2,0
SRAM.ACTIVE.WELL.S.5,0
SRAM.LIG.AUX.2,0
SRAM.LIG.GATE.OV.2,0
SRAM.LISD.AUX.1,0
SRAM.NSELECT.ACTIVE.EN.3-4,0
SRAM.PSELECT.ACTIVE.EN.3-4,0
SRAM.SDT.W.4,0
V0.AUX.1-2,0
V0.LIG.A.1,0
V0.LIG.EN.4,0
V0.LISD.EN.2,0
V0.LISD.EN.3,0
V0.M1.AUX.3,0
V0.M1.EN.1,0
V0.S.1,423
V0.S.2,0
V0.S.3,0
V0.S.4,0
V0.W.1,0
V1.AUX.1,0
V1.M1.EN.1,0
V1.M2.AUX.2,0
V1.M2.EN.2,0
V1.S.1,0
V1.S.2,0
V1.S.3,0
V1.S.4,2276
V1.W.1,0
V2.AUX.1,0
V2.M2.EN.1,0
V2.M3.AUX.2,14038
V2.M3.EN.2,0
V2.S.1,0
V2.S.2,0
V2.S.3,0
V2.S.4,0
V2.W.1,0
V3.AUX.1,0
V3.M3.EN.1,0
V3.M4.AUX.2,0
V3.M4.EN.2,0
V3.S.1,0
V3.S.2,0
V3.S.3,0
V3.S.4,0
V3.W.1,0
V4.AUX.1,0
V4.M4.EN.1,0
V4.M5.AUX.2,32288
V4.S.1-2-3,0
V4.W.1,0
V5.AUX.1,0
V5.M5.EN.1,0
V5.M6.AUX.2,3959
V5.S.1-2-3,0
V5.W.1,0
V6.AUX.1,0
V6.M6.EN.1,0
V6.M7.AUX.2,22400
V6.S.1-2-3,0
V6.W.1,0
V7.AUX.1,0
V7.M7.EN.1,0
V7.M8.AUX.2,0
V7.S.1-2-3,0
V7.W.1,0
V8.AUX.1,0
V8.M8.EN.1,0
V8.M9.EN.2,0
V8.S.1-2,0
V8.W.1,0
V9.AUX.1,0
V9.M9.EN.1,0
V9.PAD.EN.2,0
V9.S.1-2,0
V9.W.1,0
VT.AUX.2,0
WELL.A.1A,0
WELL.A.1B,0
WELL.GATE.EX.1,0
WELL.GATE.EX.2,0
WELL.S.1,0
WELL.S.2,0
WELL.W.1,0
WELL.W.2,0
