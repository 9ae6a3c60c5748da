=====================================================
Run 17: whole sign-off of the slice, recorded
=====================================================

The slice of commit 27e10dc went through a whole sign-off run with
``signoff run signoff/mcr_slice.toml -j 8 --record``, every check in every
mode at SS, TT and FF. It started at 13:25 and ended at 14:13 (2,909 s for
the last check), on a machine shared with the top's layout runs.

The RTL of this commit differs from that of run 06 by the checks alone:
every assertion's disable term also reads core_rst_n at the pin, and the
decoder's one-hot grant and the statistics unit's carry assertions are
back (commit eb12b71). Started at all ones or at random, the RTL bench had
failed at the first clock edge on assertions of the copy reader and the
copy output, because the synchronizer's output started high before the
reset had acted. The synthesized slice netlist is byte for byte the one
before that change, so the layout of run 06's scripts stood and was not
built again.

::

  PASS  equiv        6 of 6 items passed, 608 s
  PASS  crossings    10 of 10 items passed, 816 s
  PASS  electrical   25 of 25 items passed, 931 s
  PASS  slack        72 of 72 items passed, 935 s
  PASS  rtl          6 of 6 items passed, 1095 s
  PASS  ir           2 of 2 items passed, 1289 s
  PASS  drc          3 of 3 items passed, 1495 s
  PASS  gatesim      24 of 24 items passed, 1608 s
  PASS  mutants      2 of 2 items passed, 1804 s
  PASS  clocks       20 of 20 items passed, 2905 s
  PASS  sdc          42 of 42 items passed, 2909 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The gate-level runs, which simulate the slice's synthesized and final
netlists inside the top's RTL from three random starts and from all ones,
passed 24 of 24 with the two restored top assertions in place. The
figures of this run are written to runs/signoff.csv, against which the
record check compares later runs.

=================================== ==================
Figure                              Value
=================================== ==================
Setup WNS, SS / TT / FF (ns)        0.185 / 0.354 / 0.424
Setup WNS, shift SS (ns)            0.239
Hold WNS, SS / TT / FF (ns)         0.042 / 0.023 / 0.009
Clock latency, SS (ns)              0.248
Clock skew (ns)                     0.018
Port register skew (ns)             0.011
Power at TT, workload (mW)          64.3 (macros 50.7)
Static IR drop                      0.29% (2.05 mV)
Utilization                         52.3%
Synthesized / placed cells          30,180 / 35,947
Lines / branches covered            99.1% / 99.1%
Mutants caught, all / control       93.3% / 100%
DRC violations / LVS                0 / 7 of 7
=================================== ==================
