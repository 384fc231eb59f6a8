run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,cell and macro area (um2),die area (um2)
r01,4246daa,synthesis,,,,,,9021.3,
r02,4246daa,global and detailed placement,-0.001,-0.001,-0.002,0.0990,,9950,20660.7
r03,798f1ce,global and detailed placement,0.012,0.000,-0.016,0.0994,,9954,
r04,23b3f2c,clock tree and detailed route,0.029,0.000,0.010,0,11,10063,
r05,76ab2d1,routed and streamed,0.041,0.000,0.005,0,0,10380,
r06,7347a14,routed and streamed with test-mode hold,0.043,0.000,0.005,0,0,10380,
r07,6cf9bea,routed and streamed with SRAM clocks capped,0.021,0.000,0.009,0,0,10396,
r08,55c1c80,routed and streamed after the reset-bypass RTL change,0.070,0.000,0.008,0,0,10360,20575.3
r09,3870a45,routed and streamed with chains ending on reset flops; whole sign-off PASS,0.045,0.000,0.005,0,0,10330,20575.3
r10,06393aa,routed and streamed after the second review's RTL change; whole sign-off PASS,0.084,0.000,0.008,0,0,10435,20882.6
r11,cee1a62,B0 metal-only respin routed on the r10 base; whole sign-off PASS,0.083,0.000,0.009,0,0,10435,20882.6
r12,75f83d3,routed and streamed on the fixed outline; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r13,75f83d3,B0 metal-only respin routed on the r12 base; whole sign-off PASS,0.068,0.000,0.008,0,0,10418,20969.1
r14,454a75e,release rebuild of v1.0 from a clean clone; whole sign-off PASS with --release,0.079,0.000,0.008,0,0,10418,20969.1
r15,454a75e,B0 in the release rebuild of v1.0; whole sign-off PASS with --release,0.068,0.000,0.008,0,0,10418,20969.1
r16,d04a74a,B0 routed incrementally on its 53 changed nets on the r12 base; B0 sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r17,5bf498e,release rebuild of v1.1 from a clean clone; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r18,5bf498e,B0 in the release rebuild of v1.1; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r19,5b750c2,B1 on the r18 B0: reset fix on 12 nets with 2 spare gates; B1 sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r20,c540c62,release rebuild of v1.2 from a clean clone; base whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r21,c540c62,B0 in the release rebuild of v1.2; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r22,c540c62,B1 in the release rebuild of v1.2; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r23,6532038,C0 at 1.0 GHz in the base's die: first layout closed; whole sign-off PASS with --record,0.063,0.000,0.008,0,0,10490,20969.1
r24,26e00fe,release rebuild of v1.3 from a clean clone; base whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r25,26e00fe,B0 in the release rebuild of v1.3; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r26,26e00fe,B1 in the release rebuild of v1.3; whole sign-off PASS under the release bars,0.079,0.000,0.008,0,0,10418,20969.1
r27,26e00fe,C0 in the release rebuild of v1.3; whole sign-off PASS under the release bars,0.063,0.000,0.008,0,0,10490,20969.1
r28,6fe0c3b,C1 at 1.0 GHz for less power in the base's die: whole sign-off PASS with --record,0.038,0.000,0.006,0,0,10429,20969.1
r29,d131c1b,C1 rebuilt alone from a clean clone; whole sign-off PASS under the release bars,0.038,0.000,0.006,0,0,10429,20969.1
r30,428bc3c,release rebuild of 1.4 from a clean clone; base whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r31,428bc3c,B0 in the release rebuild of 1.4; whole sign-off PASS,0.079,0.000,0.008,0,0,10418,20969.1
r32,428bc3c,B1 in the release rebuild of 1.4; whole sign-off PASS under the release bars,0.079,0.000,0.008,0,0,10418,20969.1
r33,428bc3c,C0 in the release rebuild of 1.4; whole sign-off PASS under the release bars,0.063,0.000,0.008,0,0,10490,20969.1
r34,8945f9a,CI from a clean clone in 369 s: base and C1 bench checks and every level's early constraint check passed; planted inputs failed,,,,,,,
