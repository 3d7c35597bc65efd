Assertion checkers against deliberate faults
============================================

Each checker in the RTL was run against a deliberate fault, planted in a copy of the project from the patches in
``tests/faults/`` (their first line says so), with the whole bench (``signoff run --only design,bench``).

=================  ===========================================================  =====================================
checker            fault                                                        result
=================  ===========================================================  =====================================
status latency     the task table registers the completion a second time,       ``request_in_cycle3`` fails in 9 of
                   so word 0 is written in cycle 6                              11 runs
oldest pick        the age matrix takes the newer entry of each pair for the    ``new_entry_youngest`` fails in 9 of
                   older                                                        11 runs
eMMC capture       the data input register loads one core cycle before the      ``data_before_rise`` fails in all 11
                   ``emmc_clk`` edge                                            runs
=================  ===========================================================  =====================================

The first form of the status-latency checker judged only completions whose entry was already eligible in cycle 2, so
the delayed table passed unseen: every run passed with the fault in. The checker was rewritten to follow each
completion's entry until its status request appears, and then failed as above. The clean RTL passes every run with all
three checkers in.
