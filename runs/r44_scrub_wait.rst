r44: the scrub wait bound, through the flow and the CI bench
============================================================

The review of the port-fault mends (design review row C25) found that at
``MERGE_CTRL`` bank rows 0, 2 or 3 a scrub claim that waits for its bank could
wait as long as host writes to the row that held the bank kept coming, and
that clearing ``SCRUB_CTRL[0]`` left a waiting request to be claimed later.
Commit b6ca8f5 bounds the wait: a request that has waited 255 clk_host cycles
closes the host port until it is answered. The scrubber withdraws an
unclaimed request when the patrol is switched off.

Test ``patrol_wait`` (``make bench-ports``) before and after:

==========================================  ===============================  =======================
check                                       before (a6956cc)                 after (b6ca8f5)
==========================================  ===============================  =======================
patrol position over 4,000 cycles, rows 2   stays at 0                       5 to 16
patrol position over 4,000 cycles, rows 0   stays at 1                       21 to 32
line of the waiting request read after      yes, at both settings            no
``SCRUB_CTRL[0]`` is cleared
==========================================  ===============================  =======================

This run laid out the RTL of commit b4eaffb (b6ca8f5 with later documents)
from synthesis with the unchanged flow, as ``make ci`` does, and ran the CI
bench of the sign-off command on it. It is not a release layout, and its
views were not committed.

==============================  ==================================
figure                          r44
==============================  ==================================
setup, clk_dfi, flow (SS)       +35.7 ps
hold, functional, flow (FF)     +8.6 ps, with the flow's 3 ps
hold, shift, flow (FF)          +6.3 ps, with the flow's 3 ps
placed utilization              68.6% (listed)
gcell edges over capacity       10 (listed)
router check                    pass, no marker, no limit over
sign-off bench                  16 of 16
coverage                        98.7% lines, 97.6% branches
mutants                         86.7% all, 85.0% control, the
                                survivors of r43
bench figures                   12.057, 186, 6.125 (as r43)
==============================  ==================================

The crossing-check bench (12 runs), the four-state check and the admission
proof also pass on this RTL.
