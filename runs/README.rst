.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record in this folder. The table
below gives the stage each run reached and its figures at the slow corner
(1.08 V, 125 C) with the 5% derates and 0.26 ns of setup uncertainty. Layout
rows give the flow's own timing of the stage. Their hold is read at the slow
corner, with ideal clocks before the clock tree, so it only shows where hold
repair will be needed. Sign-off and flat rows give hold at the fast corner
(marked f). Ovfl is the global router's overflow in tracks. DRC is the
detailed router's marker count, or for sign-off rows the marker count of the
kit's DRC deck (marked d). Area is standard-cell area, SRAMs apart. A dash
means that the stage did not measure the figure.

===  =========  ========  ============  ========  ========  =========  ====  ===  ==========
Run  Level      Commit    Stage         WNS (ns)  TNS (ns)  Hold (ns)  Ovfl  DRC  Area (um2)
===  =========  ========  ============  ========  ========  =========  ====  ===  ==========
R01  fdic_part  709c120   synthesis     -0.952    -         -          -     -    -
R01  fdic       709c120   synthesis     -0.783    -         -          -     -    -
R02  fdic_part  4fbb6c9+  placement     +0.856    0         -          0     -    -
R02  fdic       4fbb6c9+  placement     +1.046    0         -          0     -    -
R03  fdic_part  709c120   placement     +0.661    0         -0.636     -     -    306,390
R03  fdic       709c120   placement     +0.708    0         -0.615     -     -    343,548
R04  fdic_part  cac2c88   clock tree    +0.774    0         +0.201     -     -    318,688
R04  fdic_part  cac2c88   global route  +0.859    0         +0.241     1     -    321,142
R04  fdic_part  cac2c88   routed        +0.930    0         +0.162     -     0    321,142
R04  fdic       cac2c88   placement     +0.980    0         -          -     -    -
R05  fdic       38b4e86   placement     +0.819    0         -0.571     -     -    345,246
R05  fdic       38b4e86   clock tree    +0.815    0         +0.281     -     -    361,066
R05  fdic       38b4e86   global route  +0.950    0         +0.244     2     -    366,443
R05  fdic       38b4e86   routed        +0.961    0         +0.246     -     0    366,482
S01  fdic_part  cac2c88   sign-off      +1.060    0         +0.072 f   -     0 d  319,815
S02  fdic       38b4e86   sign-off      +0.933    0         +0.077 f   -     0 d  366,482
F01  flat       38b4e86   flat timing   +0.868    0         +0.026 f   -     -    -
R06  fdic_part  0ede04c   routed        +0.966    0         +0.161     28    0    320,824
R06  fdic       0ede04c   clock tree    +0.941    0         +0.294     -     -    360,024
R06  fdic       0ede04c   routed        +1.048    0         +0.263     1     0    362,639
S03  fdic_part  ee3358b   routed        +0.966    0         +0.161     28    0    320,824
S03  fdic       ee3358b   routed        +1.048    0         +0.263     1     0    362,639
S03  fdic_part  ee3358b   sign-off      +1.087    0         +0.072 f   -     0 d  321,428
S03  fdic       ee3358b   sign-off      +1.043    0         +0.083 f   -     0 d  364,005
S03  flat       ee3358b   flat timing   +0.900    0         +0.054 f   -     -    -
P01  fdic_part  ee3358b+  global route  +0.876    0         +0.212     0     -    322,228
P01  fdic_part  ee3358b+  routed        +0.919    0         +0.168     -     0    322,228
E01  fdic_eco1  3d7569d   ECO routed    +1.048    0         +0.263     -     0    363,739
S04  fdic_part  99d9360   sign-off      +1.087    0         +0.072 f   -     0 d  321,428
S04  fdic       99d9360   sign-off      +1.043    0         +0.083 f   -     0 d  364,005
S04  flat       99d9360   flat timing   +0.900    0         +0.054 f   -     -    -
S04  eco flat   99d9360   flat timing   +0.900    0         +0.038 f   -     -    -
S06  fdic_part  d2275ee   sign-off      +1.087    0         +0.072 f   -     0 d  321,428
S06  fdic       d2275ee   sign-off      +1.043    0         +0.083 f   -     0 d  364,005
S06  fdic_eco1  d2275ee   sign-off      +1.043    0         +0.083 f   -     0 d  365,104
S06  flat       d2275ee   flat timing   +0.900    0         +0.054 f   -     -    -
S06  eco flat   d2275ee   flat timing   +0.900    0         +0.038 f   -     -    -
H02  fdic_eco1  d2275ee   hand-off      +0.900    0         +0.038 f   -     -    -
P02  fdic_part  65b9640   global route  +0.876    0         +0.212     0     -    322,228
P02  fdic_part  65b9640   routed        +0.919    0         +0.168     -     0    322,228
P02  fdic       65b9640   global route  +0.698    0         +0.207     0     -    361,741
P02  fdic       65b9640   routed        +0.783    0         +0.250     -     0    361,741
E02  fdic_part  9e0967c   global route  +0.964    0         +0.199     1     -    324,415
E02  fdic_part  9e0967c   routed        +0.915    0         +0.169     -     0    325,019
E02  fdic       9e0967c   global route  +0.774    0         +0.195     0     -    371,867
E02  fdic       9e0967c   routed        +0.901    0         +0.233     -     0    373,233
P02  fdic_part  c3d78d2   global route  +0.701    0         +0.200     0     -    324,373
P02  fdic_part  c3d78d2   routed        +0.655    0         +0.159     -     0    325,549
P02  fdic_part  c3d78d2   slack check   +0.902    0         +0.069 f   -     -    -
P02  fdic       c3d78d2   global route  +0.989    0         +0.102     0     -    369,929
P02  fdic       c3d78d2   routed        +1.007    0         +0.209     -     0    371,940
P02  fdic       c3d78d2   slack check   +0.994    0         +0.069 f   -     -    -
S07  fdic_part  4ae51d9   global route  +0.701    0         +0.200     0     -    -
S07  fdic       4ae51d9   global route  +0.831    0         +0.192     0     -    -
S07  fdic_part  4ae51d9   sign-off      +0.902    0         +0.069 f   -     0 d  324,983
S07  fdic       4ae51d9   sign-off      +0.882    0         +0.062 f   -     0 d  375,124
S07  flat       4ae51d9   flat timing   +0.609    0         +0.045 f   -     -    -
S08  fdic_part  67e9ac9   global route  +0.701    0         +0.200     0     -    -
S08  fdic       67e9ac9   global route  +0.831    0         +0.192     0     -    -
S08  fdic_part  67e9ac9   sign-off      +0.902    0         +0.069 f   -     0 d  324,983
S08  fdic       67e9ac9   sign-off      +0.882    0         +0.062 f   -     0 d  375,129
S08  flat       67e9ac9   flat timing   +0.609    0         +0.045 f   -     -    -
H03  fdic       67e9ac9   hand-off      +0.609    0         +0.045 f   -     -    -
H04  fdic       1b29f5d   hand-off      +0.609    0         +0.045 f   -     -    -
S09  fdic_part  f848d7f   global route  +0.701    0         +0.200     0     -    -
S09  fdic       f848d7f   global route  +0.831    0         +0.192     0     -    -
S09  fdic_part  f848d7f   sign-off      +0.902    0         +0.069 f   -     0 d  324,983
S09  fdic       f848d7f   sign-off      +0.882    0         +0.062 f   -     0 d  375,129
S09  flat       f848d7f   flat timing   +0.609    0         +0.045 f   -     -    -
H05  fdic       f848d7f   hand-off      +0.609    0         +0.045 f   -     -    -
E03  fdic_eco2  88353c0   spare plan    -         -         -          -     -    -
S10  fdic_part  b69bc2e   sign-off      +0.902    0         +0.069 f   -     0 d  324,983
S10  fdic       b69bc2e   sign-off      +0.882    0         +0.062 f   -     0 d  375,129
S10  flat       b69bc2e   flat timing   +0.609    0         +0.045 f   -     -    -
S10  fdic_eco2  b69bc2e   sign-off      -         -         -          -     -    -
E04  fdic_eco2  9f8a35b   first route   +0.081    0         +0.071 f   -     0    375,129
E04  fdic_eco2  9f8a35b   global route  +0.667    0         +0.108     -     -    375,129
E04  fdic_eco2  9f8a35b   routed        +0.787    0         +0.071 f   -     0    375,129
E04  fdic_eco2  093c528   sign-off      +0.761    0         +0.062 f   -     -    375,129
S11  fdic_part  56c79a1   sign-off      +0.902    0         +0.069 f   -     0 d  324,983
S11  fdic       56c79a1   sign-off      +0.882    0         +0.062 f   -     0 d  375,129
S11  flat       56c79a1   flat timing   +0.609    0         +0.045 f   -     -    -
S11  fdic_eco2  56c79a1   routed        +0.787    0         +0.071 f   0     0    375,129
S11  fdic_eco2  56c79a1   sign-off      +0.761    0         +0.062 f   -     0 d  375,129
S11  flat 2.1   56c79a1   flat timing   +0.609    0         +0.045 f   -     -    -
H06  fdic_eco2  63f92d3   hand-off      +0.609    0         +0.045 f   -     -    -
F04  fdic       9cc3a30   global route  +0.696    0         +0.116     1     -    373,316
F04  fdic       9cc3a30   routed        +0.869    0         +0.237     -     0    375,708
F04  fdic       9cc3a30   slack check   +0.862    0         +0.074 f   -     -    -
F04  flat       9cc3a30   flat timing   +0.609    0         +0.055 f   -     -    -
F04  fdic       a95249e   global route  +0.577    0         +0.259     0     -    372,110
F04  fdic       a95249e   routed        +0.542    0         +0.271     -     0    373,870
F04  fdic       a95249e   slack check   +0.510    0         +0.079 f   -     -    -
F04  flat       a95249e   flat timing   +0.515    0         +0.047 f   -     -    -
P03  fdic_part  429c646   global route  +0.818    0         +0.200     0     -    324,427
P03  fdic_part  429c646   routed        +0.696    0         +0.156     -     0    325,714
P03  fdic_part  429c646   slack check   +0.888    0         +0.065 f   -     -    -
E05  fdic       b7b1d60   global route  +0.928    0         +0.193     1     -    378,021
E05  fdic       b7b1d60   routed        +0.921    0         +0.266     -     0    379,616
E05  fdic       1f99db5   global route  +1.029    0         +0.123     0     -    381,320
E05  fdic       1f99db5   routed        +0.895    0         +0.270     -     0    382,866
E05  fdic       1f99db5   slack check   +0.837    0         +0.078 f   -     -    -
E05  fdic       23f6606   spare plan    -         -         -          -     -    -
E05  fdic_part  23f6606   spare plan    -         -         -          -     -    -
F05  fdic       2186f23   global route  +0.404    0         +0.229     0     -    380,059
F05  fdic       2186f23   routed        +0.385    0         +0.269     -     0    382,008
F05  fdic       2186f23   slack check   +0.408    0         +0.060 f   -     -    -
F05  flat       2186f23   flat timing   +0.321    0         +0.034 f   -     -    -
F05  fdic       01c8da7   global route  +0.434    0         +0.154     0     -    380,520
F05  fdic       01c8da7   routed        +0.392    0         +0.251     -     0    383,028
F05  fdic       01c8da7   slack check   +0.385    0         +0.081 f   -     -    -
F05  flat       01c8da7   flat timing   +0.605    0         +0.056 f   -     -    -
R07  fdic_part  01c8da7   slack check   +0.888    0         +0.065 f   -     -    325,032
R07  fdic_part  01c8da7   DRC, LVS      -         -         -          -     0 d  -
R07  fdic       01c8da7   slack check   +0.385    0         +0.081 f   -     -    382,071
R07  fdic       01c8da7   DRC           -         -         -          -     -    -
R07  flat       01c8da7   flat timing   +0.605    0         +0.056 f   -     -    -
S12  fdic_part  702710e   routed        +0.696    0         +0.156     0     0    325,714
S12  fdic_part  702710e   sign-off      +0.888    0         +0.065 f   -     0 d  325,032
S12  fdic       702710e   routed        +0.392    0         +0.251     0     0    383,028
S12  fdic       702710e   sign-off      +0.385    0         +0.081 f   -     0 d  382,071
S12  flat       702710e   flat timing   +0.605    0         +0.056 f   -     -    -
H07  fdic       dffd130   hand-off      +0.605    0         +0.056 f   -     -    -
T01  fdic_part  410ec34   timing only   +0.346    0         +0.065 f   -     -    -
T01  fdic       410ec34   timing only   +0.114    0         +0.081 f   -     -    -
T01  flat       410ec34   flat timing   +0.063    0         +0.056 f   -     -    -
R08  fdic_part  7830bc1   placement     +0.639    0         -0.634     -     -    -
R08  fdic_part  7830bc1   clock tree    +0.510    0         +0.162     -     -    322,457
R08  fdic_part  7830bc1   global route  +0.654    0         +0.181     0     -    324,598
R08  fdic_part  7830bc1   routed        +0.641    0         +0.124     -     0    -
R08  fdic       7830bc1   placement     -0.312    -0.589    -          -     -    -
R08  fdic       7830bc1   clock tree    -0.221    -0.420    +0.303     -     -    377,522
R08  fdic       7830bc1   global route  -0.079    -0.079    +0.184     0     -    381,550
R08  fdic       7830bc1   routed        +0.113    0         +0.246     -     0    -
R08  fdic_part  7830bc1   timing only   +0.705    0         +0.071 f   -     -    -
R08  fdic       7830bc1   timing only   +0.077    0         +0.081 f   -     -    -
R08  flat       7830bc1   flat timing   -0.055    -         -          -     -    -
R09  fdic_part  exp       placement     -0.192    -         -          -     -    -
R09  fdic_part  exp       routed        -0.067    -         -          -     -    -
R09  fdic       exp       scan stitch   -         -         -          -     -    -
R10  fdic_part  exp       placement     -0.069    -1.866    -0.659     -     -    -
R10  fdic_part  exp       clock tree    -0.172    -13.437   +0.203     -     -    323,112
R10  fdic_part  exp       global route  +0.118    0         +0.207     0     -    325,518
R10  fdic_part  exp       routed        -0.016    -0.030    +0.190     -     0    -
R10  fdic_part  exp       placement     -0.008    -0.070    -0.659     -     -    -
R10  fdic_part  exp       clock tree    -0.115    -7.308    +0.203     -     -    324,955
R10  fdic_part  exp       global route  +0.089    0         +0.211     0     -    326,853
R10  fdic_part  exp       routed        +0.097    0         +0.151     -     0    -
R10  fdic       exp       placement     +0.346    0         -          -     -    -
R10  fdic       exp       clock tree    +0.386    0         +0.311     -     -    381,098
R10  fdic       exp       global route  +0.523    0         +0.227     0     -    385,429
R10  fdic       exp       routed        +0.501    0         +0.286     -     0    -
R11  fdic_part  exp       placement     +0.263    0         -0.650     -     -    -
R11  fdic_part  exp       clock tree    +0.209    0         +0.212     -     -    324,146
R11  fdic_part  exp       global route  +0.363    0         +0.196     0     -    327,238
R11  fdic_part  exp       routed        +0.284    0         +0.203     -     0    -
R11  fdic       exp       placement     +0.274    0         -          -     -    -
R11  fdic       exp       clock tree    +0.343    0         +0.319     -     -    385,328
R11  fdic       exp       global route  -0.007    -0.007    +0.108     0     -    389,737
R11  fdic       exp       routed        +0.518    0         +0.260     -     0    -
R12  fdic_part  exp       global route  +0.517    0         +0.196     0     -    326,416
R12  fdic_part  exp       routed        +0.397    0         +0.197     -     0    -
R12  fdic       exp       placement     +0.290    0         -          -     -    -
R12  fdic       exp       clock tree    +0.387    0         +0.325     -     -    384,304
R12  fdic       exp       global route  -0.110    -0.165    +0.258     0     -    388,933
R12  fdic       exp       routed        +0.481    0         +0.274     -     0    -
R12  fdic_part  exp       timing only   +0.366    0         +0.053 f   -     -    -
R12  fdic       exp       timing only   +0.373    0         +0.085 f   -     -    -
R12  flat       exp       flat timing   +0.109    0         +0.033 f   -     -    -
R13  fdic       exp       global route  +0.529    0         +0.257     1     -    -
R13  fdic       exp       routed        +0.457    0         +0.258     -     0    -
R13  fdic       exp       global route  -0.045    -0.046    +0.242     2     -    -
R13  fdic       exp       routed        +0.412    0         +0.303     -     0    -
R14  fdic       c4901bb   global route  -0.194    -0.194    +0.261     0     -    388,975
R14  fdic       c4901bb   routed        +0.541    0         +0.305     -     0    -
R14  fdic       c4901bb   timing only   +0.437    0         +0.076 f   -     -    -
R14  flat       c4901bb   flat timing   +0.322    0         +0.042 f   -     -    -
R15  fdic       exp       global route  -         -         -          9     -    -
R15  fdic       exp       routed        +0.496    0         +0.238     -     0    -
R15  fdic       0fc0ede   global route  -0.032    -0.032    +0.242     0     -    -
R15  fdic       0fc0ede   routed        +0.518    0         +0.269     -     0    -
R15  fdic       0fc0ede   timing only   +0.509    0         +0.065 f   -     -    -
R15  flat       0fc0ede   flat timing   +0.349    0         +0.016 f   -     -    -
S13  fdic_part  6b06d6e   routed        +0.397    0         +0.197     0     0    327,020
S13  fdic_part  6b06d6e   sign-off      +0.366    0         +0.053 f   -     0 d  327,020
S13  fdic       6b06d6e   routed        +0.518    0         +0.269     0     0    390,018
S13  fdic       6b06d6e   sign-off      +0.509    0         +0.065 f   -     0 d  390,018
S13  flat       6b06d6e   flat timing   +0.349    0         +0.016 f   -     -    -
S14  fdic_part  e36a30d   routed        +0.397    0         +0.197     0     0    327,020
S14  fdic_part  e36a30d   sign-off      +0.366    0         +0.053 f   -     0 d  327,020
S14  fdic       e36a30d   routed        +0.516    0         +0.291     0     0    392,281
S14  fdic       e36a30d   sign-off      +0.361    0         +0.108 f   -     0 d  392,281
S14  flat       e36a30d   flat timing   +0.349    0         +0.042 f   -     -    -
H08  fdic       e36a30d   hand-off      +0.349    0         +0.042 f   -     -    -
R16  fdic       06b2bfa   routed        +0.345    0         +0.289     0     0    -
R16  fdic       06b2bfa   timing only   +0.210    0         +0.107 f   -     -    -
R16  fdic       f670cf5   global route  -0.244    -0.599    +0.275     0     -    -
R16  fdic       f670cf5   routed        +0.513    0         +0.251     -     0    -
R16  fdic       f670cf5   timing only   +0.378    0         +0.096 f   -     -    -
S15  fdic_part  1c8ef59   routed        +0.397    0         +0.197     0     0    327,020
S15  fdic_part  1c8ef59   sign-off      +0.366    0         +0.053 f   -     0 d  327,020
S15  fdic       1c8ef59   routed        +0.513    0         +0.251     0     0    385,154
S15  fdic       1c8ef59   sign-off      +0.378    0         +0.096 f   -     0 d  385,154
S15  flat       1c8ef59   flat timing   +0.349    0         +0.032 f   -     -    -
R17  fdic       f893c56   global route  -         -         -          1     -    -
R17  fdic       f893c56   routed        +0.438    0         +0.256     -     0    -
R17  fdic       f893c56   timing only   +0.291    0         +0.100 f   -     -    -
S16  fdic_part  f893c56   routed        +0.397    0         +0.197     0     0    327,020
S16  fdic_part  f893c56   sign-off      +0.366    0         +0.053 f   -     0 d  327,020
S16  fdic       f893c56   routed        +0.438    0         +0.256     1     0    385,166
S16  fdic       f893c56   sign-off      +0.291    0         +0.100 f   -     0 d  385,166
S16  flat       f893c56   flat timing   +0.349    0         +0.021 f   -     -    -
H09  fdic       f893c56   hand-off      +0.349    0         +0.021 f   -     -    -
===  =========  ========  ============  ========  ========  =========  ====  ===  ==========

The router left no marker at either level in any routed run. P01 rows are
trials of the partition with its coefficient SRAM moved 9.6 um east, which
are not part of any release. P01 also found that R04's routed layout reads
46 tracks at its first global route: the 1 in R04's row came from a layout
of the same commit before the scan chain change. E01 gives the ECO stage's
own timing at the slow corner, and S04's ECO row the flat timing that
failed on skew (0.770 ns), as the record says. The small
overflow of the partition at global route (R06, S03) was closed by the
detailed router. R02 ran on netlists from RTL that was still being completed
(commit 4fbb6c9 with the partition and part of the top's units in the working
tree), so its figures are kept only for the decision they led to. R06 was a
trial of the same commits' layout in a build folder of its own, and S03
rebuilt it byte for byte from a clean checkout, so their layout rows agree.
E02 rows are the layout of release 2.0's sources with the spare cells, in a
build folder of its own, whose partition overflow at global route fell from
28 to 1 track. S07 and S08 global route rows give the route after
repair, from which detailed routing starts. Their first routes read 0
tracks in the partition and 1 at the top.
The P02 rows at c3d78d2 are the merged layout of release 2.0 (E02, F03 and
P02's first changes) after the channel and strap changes of P02, section 6,
and their slack checks are the sign-off command's slack item alone.
E03 is the plan of release 2.1's change on the routed top of S09. It stopped
before any layout run, because the change cannot be made on Metal1 to
Metal4, so it has no figures, and the S10 row of ``fdic_eco2`` is its RTL
sign-off alone, with every layout check pending.
E04 is release 2.1's change moved to USER_CTRL and made in the spare cells
on the routed top of S10, in the development build. Its first route had the
word-10 select and the write strobe unbuffered, and was not kept. Its
global-route row gives the change's own paths, the port path from
``usr_user`` for setup and the change's register inputs for hold. Its
routed rows give the stage's timing at both corners, fast hold marked f,
and its sign-off row the layout checks of ``fdic_eco2`` without the bench,
DRC, power and drop. S11's ``fdic_eco2`` rows are the same layout rebuilt
from a clean checkout, its routed row the stage's own timing, and its
``flat 2.1`` row the flat timing of the changed top with the partitions.
F04 rows are the top with release 2.1's RTL laid out again on release
2.0's partition in the development build, first through the unchanged flow
(9cc3a30) and then with the partition inputs' budget bounded at the top
(a95249e). Their global-route rows give the overflow of the full route from
which detailed routing starts, and the later slack check's setup is set by
that bound (path group), the top's own paths reading +0.545 ns.
R07 rows are release 3.0's layouts in the development build, checked item
by item. The top's DRC read 6,144 markers, all inside the partitions,
which that build took in flat, as the record gives. P03 rows are the partition with Metal3 whole under the coefficient SRAM's
east half and Metal2 whole over the channel's mouth, at the flow's seed in
the development build. Its global-route row is the route after repair, and
its slack check the sign-off command's slack item alone.
E05 rows are the top of release 3.0's RTL in the development build, laid
out with the flow before the base-layer changes (b7b1d60) and with them
(1f99db5), the latter's slack check the sign-off command's slack item. Its
spare-plan rows map the planning cases of both levels with no layout run,
so they have no figures.
F05 rows are the top of release 3.0 in the development build before
(2186f23) and after (01c8da7) the two-round setup repair and the Metal3 band
above the SRAM row. Their setup is set by the partition-input bound (path
group). The top's own paths read +0.385 and +1.009 ns routed, and +0.660
and +0.997 ns at the slack check.
Rows from T01 on are timed at 8.138 ns, the period of the 122.88 MHz
grade, where the rows above are at 8.68 ns. Their timing-only rows are the
sign-off command's timing groups (``--only timing``) of ``fdic_part_122m``
and ``fdic_122m``. T01 timed release 3.0's layouts of S12 (702710e) with
the constraints of commit 410ec34 and ran no layout. R08 is the first
layout at 8.138 ns, in the development build at 7830bc1. R09 to R13 were
trial flows in a build of their own, which were not committed as such, so
their commit reads exp. Their changes that were kept are in commits
9602121 (chain ends), 338bbd1 (the partition's ``rst_n`` arrival), 956c2de
(the partition's last setup margin) and c4901bb (the top's load margin).
R09's top stopped in the scan stitch, and its routing markers were not
recorded. R10's first four rows add 0.15 ns of setup margin to every repair
of the partition, and the eight after them leave it out. R12's partition
was placed and given its tree as in R11, so only its later stages are
listed. R13 and R14 ran the top again from R12's clock-tree database on
R12's partition. R13's first two rows are its variant with an incremental
route after the second load repair, and the last two the variant with a
further full route. R14 is the flow of c4901bb, and its top goes to
sign-off with R12's partition. Area in these rows is the cell area that
the flow printed after the clock tree and global route.

The testbench runs are recorded apart, in ``B01_bench.rst``, and the proofs
of its mutant survivors in ``M01_mutant_proofs.rst``.

Records
=======

- ``R01_first_synthesis.rst``: cell counts of both levels and the choice of
  two MAC lanes.
- ``R02_first_floorplan.rst``: the first partition floorplan started under
  the 53% utilization, which led to a smaller core.
- ``R03_resized_partition.rst``: the resized partition and the top through
  placement.
- ``R04_partition_route.rst``: the partition through clock tree, routing,
  GDS and views, and the top placed again on its routed views.
- ``R05_top_route.rst``: the top's H-tree, clock tree, routing and
  assembled GDS, with its tap and clock figures.
- ``S01_partition_signoff.rst``: the partition's whole sign-off run,
  SIGNOFF PASS.
- ``S02_top_signoff.rst``: the top's whole sign-off runs.
- ``F01_flat.rst``: flat timing across the hierarchy, partition budgets,
  flat skew and electromigration.
- ``B01_bench.rst``: the first testbench runs on the full RTL, the faults
  they found and the figures of the passing runs.
- ``F02_hold_trace.rst``: flat hold against the top's own run, traced path by
  path.
- ``R06_boundary.rst``: diodes at the partition inputs, the arm delay of the
  H-tree and the partition's output hold.
- ``G01_gds_cells.rst``: library cells defined twice in the assembled GDS,
  and the merge that defines each once.
- ``A01_antenna.rst``: the strict antenna check of the assembled GDS.
- ``M01_mutant_proofs.rst``: the five mutant survivors proved equivalent.
- ``C01_ci.rst``: duration of the CI run and of each step.
- ``S03_signoff.rst``: both levels rebuilt and signed off from a clean
  checkout at one commit.
- ``H01_handoff.rst``: the hand-off views made from S03 and their checks.
- ``P01_partition_overflow.rst``: where the partition's 28 tracks of
  global-route overflow come from, and the fix for the next base release.
- ``E01_eco.rst``: the antenna-disable ECO on the routed top, its netlist
  difference, frozen figures and timing.
- ``M02_eco_mutants.rst``: hand-written mutants of the ECO's logic, all
  caught by the testbench.
- ``S04_signoff.rst``: the first clean rebuild with the ECO, stopped on the
  ECO top's flat skew.
- ``S05_signoff.rst``: the second clean rebuild with the ECO, stopped in the
  top's sign-off.
- ``S06_signoff.rst``: release 1.0 and the ECO rebuilt from a clean checkout
  and signed off at all three configurations.
- ``C02_ci.rst``: duration of the CI run with the ECO configuration's checks.
- ``H02_handoff.rst``: the hand-off views of release 1.1 made from S06 and
  their checks.
- ``P02_overflow_antenna.rst``: release 2.0's layout with no global-route
  overflow at either level and antennas repaired with a 15 % margin.
- ``D01_restart_admission.rst``: the restart strobe's hold and the
  coefficient admission window of release 2.0, and their cost.
- ``B02_bench_2_0.rst``: the testbench runs of release 2.0, each shown to
  fail on release 1.1, the hand-written mutants and coverage.
- ``E02_spare_cells.rst``: spare-cell groups at both levels, their mix,
  spacing and share of cell area.
- ``F03_output_hold.rst``: the output hold of the hand-off model, its cause
  and the 0.42 ns requirement at the clk outputs.
- ``S07_signoff.rst``: the first clean rebuild of release 2.0, signed off at
  both levels and failed on the strict antenna check's bar at one port.
- ``S08_signoff.rst``: release 2.0 rebuilt from a clean checkout and signed
  off at both levels, with every project check passing.
- ``H03_handoff.rst``: the hand-off views of release 2.0 made from S08,
  stopped before the manifest by the timing model check at
  ``apb_pslverr``.
- ``H04_handoff.rst``: the hand-off of release 2.0 made again from S08
  with the timing model written with gate inputs timed one by one, which
  passed every check and wrote its manifest; the cause of H03's failure.
- ``S09_signoff.rst``: release 2.0 signed off again from a clean checkout
  with the bench's new cases, on the same layout as S08, and the trace of
  the east partitions' setup budget.
- ``H05_handoff.rst``: the hand-off of release 2.0 made from S09.
- ``B03_bench_cases.rst``: the restart and admission cases of review
  finding RV-7 in the restart and antenna_off runs, and the restart probes
  that did not probe until each segment was placed on its own.
- ``B04_bench_items.rst``: the items of RV-7 that B03 left open, a word
  with ``coef_addr`` = 0 in m - 4, a toggle within a restart's FFT, a core
  reset in m - 3 and the core-reset restarts probed from both sides.
- ``B05_open_cycles.rst``: the spectrum buffer's cycles at the MAC end, the
  full input FIFO, the start of the pair-127 hold and ``coef_ready`` at the
  restart strobe after a core reset, specified, modelled and checked, and
  STATUS[16] at the deadline left open.
- ``E03_user_off_spares.rst``: the user-disable change of release 2.1 mapped
  onto the top's spare cells, and why it cannot be made on Metal1 to Metal4.
- ``S10_signoff.rst``: release 2.0 signed off again at both levels with
  release 2.1's patched copy, mutants, netlist and spare plan, and the
  change's own sign-off open on its missing layout.
- ``C03_ci.rst``: duration of the CI run with release 2.1's checks, and why
  its bench check runs beside the two levels' checks.
- ``C04_ci.rst``: the CI run with release 2.1's moved field and its longer
  regs run.
- ``S11_signoff.rst``: release 2.0 and release 2.1 signed off from a clean
  checkout, release 2.1 made in the spare cells, with every project check
  on both tops.
- ``H06_handoff.rst``: the hand-off of release 2.1 made from S11, and the
  views that differ from release 2.0's.
- ``E04_user_ctrl_spares.rst``: release 2.1's change moved to USER_CTRL,
  mapped onto 45 spare cells and made on Metal1 to Metal4 with every other
  wire held, its frozen figures, timing and masks.
- ``F04_east_budgets.rst``: the partition inputs' budgets bounded at the
  top, which moved the down bus to the partitions it feeds and sharpened
  the reset release, every budget side above +0.85 ns and the top's first
  global route without overflow, with the placer seeds.
- ``P03_partition_corner.rst``: the partition's thin global-route margin
  round the coefficient SRAM's south-east corner, its cause and the fix that
  left 30 placer seeds without overflow.
- ``E05_base_spares.rst``: the base layers of release 3.0 for later
  metal-only changes, diodes on the unread inputs, ``pclk`` spares in
  chain 8, and both planning cases mapped at PLAN OK.
- ``M03_scheduler_prediction.rst``: the scheduler's one-cycle prediction of
  the MAC start proved unbounded in the direction that admission relies on,
  and the converse refuted.
- ``C05_ci.rst``: where CI's time goes, the two levels' bench checks side by
  side, and the bench compile that keeps CI over its aim.
- ``F05_top_setup.rst``: the top's own setup margin lost under the
  partition-input bound, traced to the setup repair rather than the clock
  tree, and won back by repairing in two rounds, with placer seeds.
- ``E06_plan_search.rst``: the top's planning case blocked on the
  integrated layout, and the plan's search of other spares and stages that
  maps both cases on every layout tried.
- ``B07_deadline_bit.rst``: STATUS[16] defined as the scheduler records it,
  from the early term of the decision in m - 2, and checked with the last
  word at phases 1,255 to 1,258 in a new pass of the latency run.
- ``B08_bench_compile.rst``: the bench's long steps and run sequences in
  processes of their own, so that Verilator no longer builds the whole
  bench as one function, and its build time before and after.
- ``C06_ci.rst``: CI in 190 s in a fresh clone after the bench split, with
  the coverage and mutant figures of both levels.
- ``R07_development_checks.rst``: release 3.0's layouts in the development
  build, checked item by item, and the top's DRC with the partitions taken
  in flat.
- ``S12_signoff.rst``: release 3.0 signed off from a clean checkout, with
  every project check, flat timing, the budgets of the four instances, the
  strict antenna checks and the spare plan's planning cases.
- ``H07_handoff.rst``: the hand-off of release 3.0 made from S12, the
  constraint writer's fault that a rehearsal found, and the views that
  differ from release 2.1's.
- ``B09_nominal_rate.rst``: the 122.88 MHz grade's sample spacing of 16
  cycles run against the model outside the locked bench, with a block time
  of 2,048 cycles and a largest latency of 2,440, and STATUS[16] from late
  partitions, reached only by breaking the spacing.
- ``T01_timing_8138.rst``: release 3.0's layouts timed at 8.138 ns with no
  new layout, the worst path of every class of endpoint and of every port
  group at both levels, and the Liberty revision behind the 0.283 ns
  between the partition's view and flat timing.
- ``R08_first_layout_8138.rst``: the first layout of both levels at
  8.138 ns, failed in flat timing at the end of the top's scan chain 0,
  with the reset release at +0.077 ns under the partition-input bound.
- ``R09_reset_tree.rst``: the partition's ``rst_n`` arrival moved to the
  period less 2.0 ns over three runs, two of them failed, and the scan
  chains ended near their output ports.
- ``R12_margin_and_load.rst``: the partition's last setup repair with
  0.1 ns of margin, the top's load limit missed at ``u_part3/z_data[1]``,
  two rejected repairs after the full route, and the 30 % load margin.
- ``R15_planning_metal5.rst``: the top's planning case blocked on the
  8.138 ns layout by nets on Metal5 over the register map's logic, a
  capacity cut that left them there, and the routing obstructions that let
  both planning cases plan.
- ``M04_proofs_both_grades.rst``: the mutant survivor proofs with the clock
  rules derived from the core period, proved at 8.68 and 8.138 ns.
- ``C07_ci.rst``: CI of both speed grades in 294 s in a fresh clone, with
  the bench and early checks of all four configurations.
- ``S13_signoff.rst``: release 4.0's first layout signed off from a clean
  checkout under all four configurations, and the hand-off check of the
  model that then failed on an input's hold at the fast corner.
- ``S14_signoff.rst``: release 4.0 signed off under all four configurations
  from a clean checkout, with flat timing and the budgets at both periods
  and every project check.
- ``H08_handoff.rst``: the hand-off of both grades made from S14, with the
  least hold of the model at every corner.
- ``B10_same_cycle.rst``: two faults of release 4.0's top against writes in
  the cycle of the event that they meet, a counter clear and the pair-127
  hold's exception for an off user, the bench that fails on release 4.0
  and passes after the mends, and the counters that no run reaches.
- ``R16_far_outputs.rst``: the mended top's load limit missed at
  ``u_part1/z_data[5]``, six layouts that followed, and the buffers where
  the far partitions' outputs leave the partition below.
- ``S15_signoff.rst``: the mended top signed off under all four
  configurations from a clean checkout, with the top's planning case
  blocked by two nets on Metal5.
- ``R17_planning_metal5.rst``: the Metal5 rule over the register map's
  logic narrowed to the trunk's track and widened round the logic, five
  layouts, and both planning cases PLAN OK again.
- ``S16_signoff.rst``: release 4.1 signed off under all four
  configurations from a clean checkout, with flat timing and the budgets at
  both periods and every project check.
- ``H09_handoff.rst``: the hand-off of both grades made from S16, with the
  least hold of the model at every corner.
- ``C09_ci.rst``: CI of release 4.1 in 331 s in a fresh clone, with the
  same-cycle bench and its selftest.
