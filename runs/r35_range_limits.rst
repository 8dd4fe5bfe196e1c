r35: timing registers at their range limits
===========================================

The sign-off bench sends traffic only at the reset values of the DRAM timing
registers and never moves ``t_wrlat`` or ``t_rddata_en``. ``make bench-range``
now runs an own testbench on the RTL at the limits that *Salatiga-RSE: the
interface* gives for them. It programs the registers through the register
port, drives the DRAM model of the sign-off bench at the programmed values,
and sends full and partial writes to 32 lines, partial writes over the same
lines, offered RDs of 12 lines and a patrol scrub over 16 lines, with stored
single-device errors on 32 lines in all. It checks every line in DRAM, every
WR burst, ``ERR_COUNT``, ``DFI_STATUS``, the data of the offered RDs, and that
each enable is 2'b11 in exactly the four cycles that start ``t_wrlat`` or
``t_rddata_en`` after its command and 2'b00 otherwise.

Results
-------

Seed 1, RTL of release 1.2. Each run takes 2 to 6 s, and the whole target
about 32 s after a build of about 70 s, on one CPU per run.

=========================================  ===========  =================================================
setting                                    result       first failing check
=========================================  ===========  =================================================
reset values                               pass
``t_rddata_en`` 2                          pass
``t_rddata_en`` 33                         pass
``t_wrlat`` 3                              **fail**     WR at cycle 9719 on sc0 goes out poisoned
``t_wrlat`` 34                             **fail**     gearbox staging assertion (``stage_overwrite``)
                                                        at 8,854 ns, which stops the run
every 6-bit spacing field at 63            pass
``t_wrlat`` 3, ``t_rddata_en`` 2           **fail**     as ``t_wrlat`` 3
``t_wrlat`` 34, ``t_rddata_en`` 33,        pass
spacings at 63
=========================================  ===========  =================================================

Every passing run checked 80 write and 92 read enable windows, 80 engine WRs
and 32 corrected lines. The runs at ``t_wrlat`` 3 and 34 are listed misses of
the design, not of the bench.

A sweep of ``t_wrlat`` from 3 to 34 at the reset spacings passes only at 13
and 14:

* 3 to 12: the WR's line reaches the gearbox after its send cycle, so the
  burst is poisoned and ``DFI_STATUS`` reads 3. At 3 every one of the 80 WRs
  was poisoned, and at 12 four checks failed, starting with a WR on sc1.
* 15 to 34: WRs 4 cycles apart bring a third line while both staged lines
  still wait for their bursts, and the staging assertion fires. With the
  assertion made non-fatal, the run at 34 put 36 poisoned bursts on the bus,
  left 26 of the first 32 lines wrong in DRAM and set ``DFI_STATUS``.

The gearbox table of *Salatiga-RSE: specification* (Gearbox) sizes the staging
for ``t_wrlat`` 14 only. At 34 the spacings of 63 keep the WRs 63 cycles
apart, which is why that combined run passes.

Bad inputs
----------

``make bench-range-bad`` builds a copy of the gearbox with a pipe cut from 32
to 20 stages by a sed script in ``tests/cases``, and requires the copy to pass
at the reset values and fail at a setting that the unchanged RTL passes. The
target passed (2 min 51 s with both builds).

=================  ==========================  ===========  ===================================================
case               setting                     result       first message of the bench
=================  ==========================  ===========  ===================================================
read-enable pipe   reset values                pass
read-enable pipe   ``t_rddata_en`` 33          fail, 736    ``rddata_en off its window: sc0 00, expected 11
                                                            (t_rddata_en 33, next window from 9780)``
write pipe         reset values                pass
write pipe         ``t_wrlat`` 34,             fail, no     ``wrdata_en off its window: sc0 00, expected 11
                   ``t_rddata_en`` 33,         verdict      (t_wrlat 34, next window from 9798)``, then the
                   spacings at 63                           staging assertion stops the run
=================  ==========================  ===========  ===================================================

Not covered
-----------

* One seed. Spacings at their low ends, and mixes of limits other than the
  three above.
* The 8-bit RL and CWL fields, tREFI, tRFC1, tRFCsb and all-bank refresh,
  which stay at their reset values.
* Timing register writes during traffic, resets and 64 merge entries.
* The netlists. Residency, rate and throughput are not judged.
* ``make bench-range`` fails while the two misses stand. A failed run passes
  the target only while ``signoff/pending`` lists ``bench_range:`` with its
  setting, and no such entry has been added.
