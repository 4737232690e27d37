Report committed on the last clk_dp edge before a dropout
=========================================================

The record buffer counted a report as committed on the clk_dp edge that
took its last word, but wrote the record's length word and stepped the
Gray record count one clk_dp edge later. When PLL A's last edge before an
ADC clock stop was the accept edge, ``dwell_control`` counted the report in
the invalid packet while the record waited in clk_dp for the clock to
return. Since ``54673e4`` each slot's length sits in a register written
with the last word, and that edge also steps the record count, so the
report leaves while clk_dp is stopped.

``top_dropout_on_commit`` runs entry 0 endless with B = 2 on a zero
signal, restarts the dwell with a 30 us dropout and then stops the ADC
clock for 800 us after the first ADC cycle whose last clk_dp edge takes a
report record's last word. The harness fails the run unless that edge took
the word. On the RTL of ``3c8df4e``::

  [tb]    6519.9 us  ADC clock stops after 207673 cycles for 800.0 us
  [tb]    6519.866 us  report record 1 committed on the clk_dp edge 20.9 ns after the ADC clock rose
  [tb] report 0: interval 0, first sample 768, 1084.0 us after its last sample
  [tb] FAIL report latency at 7348.056 us: report 0 left 1084.0 us after its last sample
  [tb] PASS clock stop on a report commit: stop at 6519.861 us on the commit edge
  [tb] PASS reports counted: 2 dwell ends counting 1 reports, 1 reports received
  harness: 20 passed, 1 failed

On ``0261806`` (the RTL of ``3973f12`` up to one comment) the same stop
gives::

  [tb]    6519.866 us  report record 1 committed on the clk_dp edge 20.9 ns after the ADC clock rose
  [tb] report 0: interval 0, first sample 768, 263.8 us after its last sample
  harness: 21 passed, 0 failed

and the model check passes (27 of 27).

``make eth-verify`` now requires a record whose last word was taken
before a clk_dp stop or pause, including stops of 800 and 1,100 us, to
leave while clk_dp is stopped. On the RTL of ``3c8df4e`` it fails::

  eth_commit: FAIL at 14323106000: [latency] record 184 left 1107965 ns after its last word
  eth_commit: FAIL at 26358506000: [stopped] record 228, committed before a clk_dp stop, left only after the clock returned
  eth_commit: check latency: 169 passed, 2 failed
  eth_commit: check stopped: 7 passed, 4 failed

and on ``3973f12`` it passes (23 of 23, longest wait 13,403 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - ``3c8df4e``
     - ``3973f12``
   * - ``top_dropout_on_commit``, report 0 after its last sample
     - 1,084.0 us, fails
     - 263.8 us, passes (``0261806``); passes in CI
   * - ``eth_commit``, stopped check
     - 7 of 11
     - 11 of 11
   * - CI from a clean clone
     - not run
     - 36 of 36

The stop lands only on the third clk_dp edge of an ADC cycle, where PLL A
places a commit in this scenario. A commit on the first or second edge of
its cycle cannot be reached, and the scenario then fails its landing check.
