.. ==========================================================================
.. runs.rst : table of flow runs of lsq
.. ==========================================================================

==============
Runs of lsq
==============

Every flow run that reached a stage is listed in the following table. Slack
is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, as the flow's own
reports give it (placement parasitics to detailed placement, global-route
parasitics at global route). Cells count standard cells without taps and
fill. Records of the runs that decided something are linked in the last
column.

=====  ========  ====  ==================  ========  =========  ========  ========  ======  =======  ==========  ===========================
Run    RTL       SQ    Stage reached       WNS (ns)  TNS (ns)   Hold      Overflow  DRC     Cells    Cell area   Record
                                                                WNS (ns)                             (um2)
=====  ========  ====  ==================  ========  =========  ========  ========  ======  =======  ==========  ===========================
P1     3f9d27b   32    detail placement    -5.013    -2,897.5   n/a       n/a       n/a     59,038   520,473     p1_first_placement.rst
P2     3f9d27b   32    detail placement    -4.127    -2,885.5   n/a       n/a       n/a     n/a      n/a         p1_first_placement.rst
P3     cde9f88   32    detail placement    -0.567    -0.567     n/a       n/a       n/a     61,944   528,635     p1_first_placement.rst
P4     (tree)    32    detail placement    -0.368    -0.368     n/a       n/a       n/a     62,281   531,118     p1_first_placement.rst
P5     71a3f1d   32    detail placement    -0.129    -0.300     n/a       n/a       n/a     64,921   541,791     p5_tie_cells.rst
C1     3c757a6   32    clock tree          -0.413    -0.413     +0.095    n/a       n/a     n/a      n/a         c2_clock_balance.rst
P7     2b1ef07   24    detail placement    +0.02     0          n/a       n/a       n/a     n/a      n/a
C2     2b1ef07   24    clock tree          +0.048    0          +0.092    n/a       n/a     59,769   532,969     c2_clock_balance.rst
G1     2b1ef07   24    global route        not run   not run    not run   1,510     n/a     59,769   532,969     g2_global_route.rst
G2     2b1ef07   24    global route        -0.462    -1.815     +0.044    0         n/a     n/a      n/a         g2_global_route.rst
G3     2b1ef07   24    global route        +0.002    0          -0.010    0         n/a     n/a      n/a         g2_global_route.rst
D1     2b1ef07   24    detail route        not run   not run    not run   0         48,490  n/a      n/a         d2_detail_route.rst
D2     2b1ef07   24    detail route        -0.114    -0.114     +0.004    0         0       n/a      n/a         d2_detail_route.rst
S1     2b1ef07   24    sign-off on D2      -0.414    -3.684     +0.043    0         0       n/a      570,562     s1_signoff_routed.rst
E3     2b1ef07   24    ECO, full reroute   n/a       n/a        n/a       0         0       n/a      n/a
S2     2b1ef07   24    whole sign-off      -1.327    n/a        +0.037    0         0       62,102   558,451     (signoff/pending)
C3     2b1ef07   24    clock tree          +0.009    0          +0.091    n/a       n/a     n/a      n/a         r1_release.rst
G4     2b1ef07   24    global route        +0.014    0          +0.039    0         n/a     n/a      n/a         r1_release.rst
R1     2b1ef07   24    ECO round 2, final  -0.520    -2.110     +0.033    0         0       63,260   572,006     r1_release.rst
S3     2b1ef07   24    whole sign-off      -0.743    n/a        +0.014    0         0       63,204   570,611     r1_release.rst
R2     2b1ef07   24    detail route        -0.617    -2.008     -0.057    0         0       n/a      n/a         r1_release.rst
R3     2b1ef07   24    ECO round 2, final  +0.151    0          +0.043    0         0       63,031   565,865     r1_release.rst
S4     2b1ef07   24    whole sign-off      +0.160    0          +0.042    0         0       63,031   579,663     r1_release.rst
R4     2b1ef07   24    detailed route      +0.144    0          +0.048    0         0       n/a      n/a         r5_closure.rst
R5     2b1ef07   24    ECO round, final    +0.180    0          +0.043    0         0       66,990   607,643     r5_closure.rst
S6     2b1ef07   24    whole sign-off      +0.175    0          +0.043    0         1       66,990   620,393     r5_closure.rst
S7     2b1ef07   24    release sign-off    +0.175    0          +0.043    0         1       66,990   620,393     r5_closure.rst
S8     2b1ef07   24    whole sign-off      +0.175    0          +0.043    0         1       66,990   620,393     r5_closure.rst
R6     2b1ef07   24    ECO trial, final    -0.023    -0.024     -0.016    0         0       67,389   613,896     r8_closure.rst
S9     2b1ef07   24    whole sign-off      -0.010    n/a        -0.016    0         0       67,389   626,744     r8_closure.rst
R7     2b1ef07   24    ECO trial, GR       -0.091    -0.166     +0.061    0         n/a     n/a      n/a         r8_closure.rst
R8     2b1ef07   24    ECO round, final    +0.256    0          +0.022    0         0       67,050   610,044     r8_closure.rst
S10    2b1ef07   24    sign-off, partial   n/a       n/a        n/a       0         n/a     67,050   n/a         r8_closure.rst
R9     2b1ef07   24    ECO variant, final  -0.635    -0.635     +0.042    0         0       67,074   610,364     r8_closure.rst
S11    2b1ef07   24    whole sign-off      +0.257    0          +0.022    0         0       67,050   622,739     r8_closure.rst
S12    2b1ef07   24    release sign-off    +0.257    0          +0.022    0         0       67,050   622,739     r8_closure.rst
G5     2b1ef07   24    global route trial  -0.019    -0.019     +0.049    0         n/a     n/a      n/a         r10_release.rst
R10    2b1ef07   24    ECO round, final    +0.256    0          +0.022    0         0       67,050   610,044     r10_release.rst
S13    2b1ef07   24    whole sign-off      +0.257    0          +0.022    0         0       67,050   622,739     r10_release.rst
S14    2b1ef07   24    release sign-off    +0.257    0          +0.022    0         0       67,050   622,739     r10_release.rst
R11    2b1ef07   24    ECO, stopped        +0.124    0          +0.065    0         0       n/a      n/a         r10_release.rst
E4     2b1ef07   24    ECO trial, final    +0.213    0          +0.034    0         0       66,784   608,910     r10_release.rst
S15    2b1ef07   24    whole sign-off      +0.216    0          +0.029    0         0       66,784   621,477     r10_release.rst
R12    2b1ef07   24    ECO round, final    +0.213    0          +0.034    0         0       66,784   608,910     r10_release.rst
S16    2b1ef07   24    whole sign-off      +0.216    0          +0.029    0         0       66,784   621,477     r10_release.rst
E5     2b1ef07   24    ECO trial, final    +0.145    0          +0.050    0         0       66,804   602,935     r15_release.rst
E6     2b1ef07   24    ECO trial, final    +0.168    0          +0.048    0         0       66,804   602,948     r15_release.rst
E7     2b1ef07   24    ECO trial, final    +0.168    0          +0.048    0         0       66,804   602,948     r15_release.rst
R13    2b1ef07   24    global route trial  -1.327    -9.715     -0.180    0         n/a     n/a      n/a         r15_release.rst
G6     2b1ef07   24    global route trial  -3.207    -7.311     -0.180    0         n/a     n/a      n/a         r15_release.rst
G7     2b1ef07   24    global route trial  -1.526    -12.475    -0.251    0         n/a     n/a      n/a         r15_release.rst
G8     2b1ef07   24    global route trial  not run   not run    not run   n/a       n/a     n/a      n/a         r15_release.rst
E8     2b1ef07   24    ECO trial, final    -0.016    -0.016     +0.066    0         0       66,560   602,121     r15_release.rst
R14    2b1ef07   24    ECO round, final    +0.082    0          +0.046    0         0       66,660   602,219     r15_release.rst
S17    2b1ef07   24    whole sign-off      +0.077    0          +0.044    0         0       66,660   612,251     r15_release.rst
R15    2b1ef07   24    ECO round, final    +0.082    0          +0.046    0         0       66,660   602,219     r15_release.rst
S18    2b1ef07   24    whole sign-off      +0.077    0          +0.044    0         0       66,660   612,251     r15_release.rst
S19    2b1ef07   24    release sign-off    +0.077    0          +0.044    0         0       66,660   612,251     r15_release.rst
R16    2b1ef07   24    ECO round, final    +0.135    0          +0.049    0         0       66,670   602,503     r15_release.rst
S20    2b1ef07   24    whole sign-off      +0.136    0          +0.048    0         0       66,670   612,645     r15_release.rst
R17    2b1ef07   24    whole sign-off      +0.135    0          +0.049    0         0       66,670   602,503     r18_release.rst
S21    2b1ef07   24    sign-off on R17     +0.136    0          +0.048    0         0       66,670   612,645     r18_release.rst
C4     2b1ef07   24    clock tree          n/a       n/a        n/a       n/a       n/a     n/a      n/a         r18_release.rst
E9     2b1ef07   24    ECO round           +0.135    0          +0.049    0         0       n/a      n/a         r18_release.rst
E10    eco1      24    ECO round 2         not run   not run    not run   0         0       n/a      n/a         r18_release.rst
E11    eco1      24    ECO, final          +0.100    0          +0.049    0         0       66,744   603,325     r18_release.rst
S22    eco1      24    sign-off on E11     +0.102    0          +0.047    0         0       n/a      613,510     r18_release.rst
E12    eco1      24    ECO, final          +0.095    0          +0.049    0         0       66,736   603,219     r18_release.rst
E13    eco1      24    ECO, final          +0.133    0          +0.049    0         0       66,729   603,138     r18_release.rst
S23    eco1      24    part of sign-off    n/a       n/a        n/a       0         0       n/a      n/a         r18_release.rst
E14    eco1      24    ECO, final          +0.128    0          +0.049    0         0       66,723   603,078     r18_release.rst
S24    eco1      24    part of sign-off    +0.133    0          +0.048    0         0       n/a      613,260     r18_release.rst
D3     2b1ef07   24    ECO detail route    n/a       n/a        n/a       0         12      n/a      n/a         r18_release.rst
F1     eco1      24    function checks     n/a       n/a        n/a       n/a       n/a     n/a      n/a         r18_release.rst
R18    eco1      24    base and ECO        +0.128    0          +0.049    0         0       66,723   603,078     r18_release.rst
S25    2b1ef07   24    sign-off, base      +0.136    0          +0.048    0         0       66,670   612,645     r18_release.rst
S26    eco1      24    sign-off, ECO       +0.133    0          +0.048    0         0       66,723   613,261     r18_release.rst
S27    2b1ef07   24    release, base       +0.136    0          +0.048    0         0       66,670   612,645     r18_release.rst
S28    eco1      24    release, ECO        +0.133    0          +0.048    0         0       66,723   613,261     r18_release.rst
V8     eco1      24    views of the ECO    n/a       n/a        n/a       n/a       n/a     n/a      n/a         r18_release.rst
R19    2b1ef07   24    final, R18 rebuilt  +0.136    0          +0.048    0         0       66,670   n/a         c5_clock_tree.rst
S29    2b1ef07   24    sign-off, partial   +0.136    0          +0.048    0         0       66,670   n/a         c5_clock_tree.rst
C5     2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C6     2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C7     2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C8     2b1ef07   24    clock tree          n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
G9     2b1ef07   24    global route        -0.165    -0.165     +0.019    0         n/a     n/a      n/a         c5_clock_tree.rst
C9     2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C10    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C11    2b1ef07   24    clock tree          -0.411    -1.415     +0.088    n/a       n/a     n/a      n/a         c5_clock_tree.rst
G10    2b1ef07   24    global route        -0.361    -0.361     -0.112    0         n/a     n/a      n/a         c5_clock_tree.rst
C12    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C13    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C14    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C15    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
C16    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
R20    2b1ef07   24    global route        -0.538    -6.659     -0.048    0         n/a     n/a      n/a         c5_clock_tree.rst
R21    2b1ef07   24    sign-off, stopped   +0.425    0          +0.026    0         0       n/a      n/a         c5_clock_tree.rst
S30    2b1ef07   24    sign-off, stopped   n/a       n/a        n/a       0         0       n/a      n/a         c5_clock_tree.rst
R22    2b1ef07   24    clock tree          -0.097    -0.115     +0.090    n/a       n/a     n/a      n/a         c5_clock_tree.rst
R23    2b1ef07   24    final, base         +0.213    0          +0.053    0         0       63,382   571,533     c5_clock_tree.rst
S31    2b1ef07   24    sign-off, base      +0.208    0          +0.049    0         0       63,382   581,127     c5_clock_tree.rst
C17    2b1ef07   24    clock tree trial    n/a       n/a        n/a       n/a       n/a     n/a      n/a         c5_clock_tree.rst
R24    2b1ef07   24    final, R18 rebuilt  +0.135    0          +0.049    0         0       66,670   602,503     r25_release.rst
E15    eco2      24    ECO 2 trial         +0.127    0          +0.049    0         0       66,723   603,108     r25_release.rst
E16    eco2      24    ECO 2 trial         +0.128    0          +0.049    0         0       66,722   603,087     r25_release.rst
S33    eco2      24    sign-off, ECO 2     +0.133    0          +0.048    0         0       66,722   613,269     r25_release.rst
R25    eco2      24    release 1.2.1       +0.128    0          +0.049    0         0       66,722   603,087     r25_release.rst
S34    2b1ef07   24    sign-off, base      +0.136    0          +0.048    0         0       66,670   612,645     r25_release.rst
S35    eco2      24    sign-off, ECO 2     +0.133    0          +0.048    0         0       66,722   613,269     r25_release.rst
S36    2b1ef07   24    release, base       +0.136    0          +0.048    0         0       66,670   612,645     r25_release.rst
S37    eco2      24    release, ECO 2      +0.133    0          +0.048    0         0       66,722   613,269     r25_release.rst
V9     eco2      24    views of ECO 2      n/a       n/a        n/a       n/a       n/a     n/a      n/a         r25_release.rst
R26    2b1ef07   24    final (base)        +0.135    0          +0.049    0         0       66,670   602,503     r28_release.rst
A1     2b1ef07   24    GDS antennas, R26   n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
A2     2b1ef07   24    planted, R26's GDS  n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
R27    2b1ef07   24    final (base)        +0.164    0          +0.044    0         0       66,687   602,879     r28_release.rst
A3     2b1ef07   24    GDS antennas, R27   n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
G11    2b1ef07   24    global route        +0.038    0          +0.003    0         n/a     n/a      n/a         r28_release.rst
R28    eco2      24    release 1.2.2       +0.184    0          +0.047    0         0       66,588   601,207     r28_release.rst
S38    2b1ef07   24    sign-off, base      +0.175    0          +0.046    0         0       66,536   614,591     r28_release.rst
S39    eco2      24    sign-off, ECO 2     +0.175    0          +0.046    0         0       66,588   615,238     r28_release.rst
S40    2b1ef07   24    lock, base          n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
S41    eco2      24    lock, ECO 2         n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
A4     2b1ef07   24    GDS antennas, base  n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
A5     eco2      24    GDS antenna, ECO 2  n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
V10    eco2      24    views of ECO 2      n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
S42    2b1ef07   24    release, base       +0.175    0          +0.046    0         0       66,536   614,591     r28_release.rst
S43    eco2      24    release, ECO 2      +0.175    0          +0.046    0         0       66,588   615,238     r28_release.rst
S44    2b1ef07   24    lock, base          n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
S45    eco2      24    lock, ECO 2         n/a       n/a        n/a       n/a       n/a     n/a      n/a         r28_release.rst
=====  ========  ====  ==================  ========  =========  ========  ========  ======  =======  ==========  ===========================

P4 ran on an uncommitted RTL tree between commits 0d68aac and 71a3f1d. The
cell count of C2 was read from its database after the clock tree, with 1,373
hold buffers (6,872 um2) among the cells. The RTL has not changed since
commit 2b1ef07, so C2 to S1 stand for the current design. D1 was stopped in
its second iteration, and its marker count is the last one it printed. D2's
slack is the global-route stage's estimate; S1 gives the sign-off command's
figures on D2's database with extracted parasitics, and its DRC column is
the router's checker in the command's ``routing`` check. D2 followed flow
commit 8455416.

S2 is the whole sign-off run on the final database of E3, which the final
stage wrote when run by hand; its DRC and LVS figures are from a re-check
after the core rails were cut back at the SRAM edges. Its misses, with their
figures and causes, are the rows of ``signoff/pending``.

C3 and G4 are trials of the clock leaf repair on S2's placement. R1 is a
clean rebuild by ``make final`` on a fresh clone (flow commit dde56bf for
its last stages), and S3 the whole sign-off run on the final database of its
first ECO round, whose figures the S3 row gives. R1's row gives its own
final report after the second ECO round, on the flow's extraction.
R2's row is its routed database, extracted, before the ECO (it also missed
hold at ss_100C_1v60 by 0.111 ns). R3 is R1's routed database taken through
the ECO on placement estimates, and S4 the recorded whole sign-off run on
R3's final database; S5 repeated S4 with the pending list updated.
S4's cell area is the sign-off command's figure, which counts more than
the flow's own report of R3.

R4 and R5 are clean rebuilds by ``make signoff`` on fresh clones (flow
commits 5311ba4 and 45f0fb7 to detailed routing, identical in their
figures). R4's row is its routed database on the flow's extraction, before
the ECO, which stopped in R4 (record, section 4). R5's clone took the ECO
fixes by ``git pull`` up to commit df298e1, and its row is the final stage's
own report on the flow's extraction. S6 is the sign-off run of R5's make,
S7 the release run and S8 a repeat of S6 with the pending list up to date,
all on R5's final database. R5's cell count is the flow's own, S6's area the sign-off command's
figure.

R6 and R7 are trials of the ECO on a copy of R5's routed database (flow
commits f509548 and e13edae). S9 is the sign-off run of R6's final
database, and R7 stopped after its global-route report had been read. R8 is
a rebuild by ``make signoff`` on a fresh clone (flow commit f509548 to
detailed routing, identical to R5 there), whose clone took the ECO of
commit 4531083 by ``git pull``. S10 is R8's sign-off run, stopped in its
DRC and LVS steps. R9 took R8's routed database through the ECO of commit
317a7bf and was not taken. S11 is the sign-off run of R8's final database
by ``make signoff SIGNOFF_FLAGS=--record`` at commit 1448520 and S12 the
release run on it. Figures of R6 to R9 are the flow's own final report on
its extraction, those of S9 to S12 the sign-off command's.

G5 is the clock tree and global route stages of commit 4d45e5c (the
register tree's feed buffer at the clock root net's Steiner point) on a
copy of R8's placed database. R10 is the release run, a fresh clone of
commit 8a5cc25 built by one ``make signoff SIGNOFF_FLAGS=--record``, whose
figures equal R8's at every stage. S13 is its sign-off run and S14 the
release run on its final database. R11 is a fresh clone of commit 905c123
(the feed buffer move) built the same way, which stopped in its ECO. Its
row is its routed database on the flow's extraction, before the ECO.
E4 is the ECO of commit a9d85cd (overflow check mended) on a copy of R11's
routed database at four threads, with its final stage, and S15 the
sign-off run on its final database. E4's figures are the flow's own final
report, S15's the sign-off command's.
R12 is a fresh clone of commit 27f0d4a (the move on top of the mended
check) built by one ``make signoff SIGNOFF_FLAGS=--record``, whose ECO and
final stage equal E4's. S16 is its sign-off run.

E5, E6 and E7 are trials of the incremental ECO on a copy of R10's routed
database, each with its final stage. R13 took
R10's globally placed database through placement repair with repeaters on
wires over 500 um, the clock tree stage with the feed buffer move and the
port balance, and a global route stage with a 20% slew margin, the same
repeaters and a 0.1 ns setup margin. G6 is R13's global route again without
its rebuffer-chain removal, G7 the same clock tree database through R10's
global route stage with a 0.1 ns setup margin, and G8 the same with every
repair between the incremental router's start and end, which stopped with
GRT-0228. E8 is the incremental ECO with the old port balance on a copy of
R12's routed database. R14 is the flow of commit 8d55e45 from R12's placed
database (equal to R10's) through the final stage, at eight threads. The
figures of E5 to R14 are the flow's own reports (global route estimates for
R13 to G7, the final stage's extraction for the others).
S17 is the sign-off run on R14's final database, in a checkout without
the locked limits beside it. R15 is the release run of release 1.1, a
fresh clone of commit 8d55e45 built by one ``make signoff
SIGNOFF_FLAGS=--record``, whose stages equal R14's. S18 is its sign-off
run and S19 the release run on its final database. Their figures are the
sign-off command's.
R16 is R15's flow with setup repair at global route aimed at +0.1 ns, from
R14's clock tree database, and S20 the sign-off run on its final database
outside a checkout with the lock.

R17 is a fresh clone of commit b8ed838, the flow with setup repair at
global route aimed at +0.1 ns, built by one ``make signoff
SIGNOFF_FLAGS=--record``; it is the base of release 1.2, and S21 its
sign-off run. C4 and E9 are its clock tree and ECO stages run again from
its own databases with ``pin_center`` shared, and both wrote databases
byte-identical to R17's. E10 to E14 are trials of the first-error ECO on a
copy of R17's final database, and RTL ``eco1`` is the patched copy that
``eco/lsq_eco1.patch`` makes of 2b1ef07. S22 to S24 are sign-off runs
(S23 and S24 in part, with ``--only``) of ``signoff/lsq_eco1.toml`` on
them. D3 is the ECO round on a copy of R17's routed database with a
routing blockage over one gate, which tried to make the router report
DRT-1231. F1 is ``make function-eco1``. The figures of the E runs are the
flow's own final reports, those of the S runs the sign-off command's.
R18 is the release run of release 1.2, a fresh clone of commit d2805d0
built by one ``make -j2 signoff SIGNOFF_FLAGS=--record``; its row gives the
ECO's final database, and its base equals R17's. S25 and S26 are the
sign-off runs of that make, S27 and S28 the release runs on the same
databases, and V8 the views of the ECO's final database. M1 is an
OpenROAD session on the final databases of R17, E14 and R18 (base and ECO)
and their extraction at ss_100C_1v60, which read the worst output-port slew
and the worst SRAM read-data load, since the sign-off command gives neither
by itself.

R19 is a fresh clone of commit 8208366 built by ``make final``, release
1.2 rebuilt on a new machine, and S29 the sign-off command's power and
timing groups on its final database (``--only power,timing``). C5 to C16
are trials of the new clock stage on a copy of R19's placement, read at the
end of their balance and not repaired. C8, C11 and R22 are the clock
stage in a build folder, and G9, G10 and R20 global route after it. G9, G10
and R20 read their slack with the SDC's reference register picked before
any wire was estimated (record, section 3), so their setup figures stand
0.5 ns or so below what the same database reads with the SDC read again.
R20 to R22 are release runs by ``make -j2 signoff SIGNOFF_FLAGS=--record``
that were stopped. R21's row gives its ECO round's entry on the flow's
extraction, which missed the parasitics of 1,301 clock nets, as did its
base sign-off run S30, whose slack groups were not read.
R23 is the release run of commit 1da1b88, stopped after its base's
sign-off run S31 failed two slew items (record, section 5). R23's row is
the flow's final report of the base, and S31's the sign-off command's. C17 is
the clock stage of HEAD alone on R19's placement.

R24 is a fresh clone of commit 3d79c50 with release 1.2's clock stage,
pulled to commit 7793769 and built by ``make -j2 final eco1`` (its row is the flow's final report of the
base). E15 and E16 are the second ECO's round and final stage on R24's first
ECO database, by commits 956e186 and ee274c1, and S33 the sign-off run on
E16's final database without ``--record`` (its one miss is ``record``). R25
is the release run of release 1.2.1, a fresh clone of commit ee274c1 built
by ``make -j2 signoff SIGNOFF_FLAGS=--record``; its row is the flow's final
report of the second ECO. S34 and S35 are its sign-off runs, S36 and S37
the release runs, and V9 the views of the second ECO's block.

R26 is the base of release 1.2.1 rebuilt from commit 9c510a0 by ``make
final`` on a new machine; its cells, area and slack equal R25's base. A1 is
``make check-antennas`` (commit e60bced) on R26's final GDS and DEF, and A2
the same check without the DEF on a copy of that GDS with the fault
``input_pin_stub_on_met3`` planted. R27 is a fresh clone of commit fc6d0c8
(the run-time cell LEF without the diode's gate area) built by ``make -j2
final eco2``, stopped after its base's final stage; A3 is the check on its
final GDS. G11 is the global route stage of commit 8267abb (buffers at the
SRAM input pins) on a copy of R27's clock tree.

R28 is the release run of release 1.2.2, a fresh clone of commit 8267abb
built by ``make -j2 final eco2``; its row is the flow's final report of the
second ECO. S38 and S39 are ``make signoff-base`` and ``make signoff-eco2``
with ``SIGNOFF_FLAGS=--record`` on its databases, after the clone was pulled
to commit 1eab900 (documents and the antenna check's figures only). S40 and
S41 are the ``lock`` check alone from the project's checkout. A4 and A5 are
``make check-antennas`` on the base's and the second ECO's final GDS, and
V10 the views of the second ECO's block. S42 and S43 are the release runs
(``signoff run ... --release``) on R28's databases after the clone was
pulled to commit c54abe0 (documents only after 1eab900), and S44 and S45
the ``lock`` check alone for them from the project's checkout.
