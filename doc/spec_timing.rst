Timing conventions
------------------

The rules below are those of the arithmetic document. They are listed here
so that you can follow a dwell from its load to its last report.

.. list-table::
   :header-rows: 1

   * - Term
     - Definition
   * - ADC cycle
     - counted from the first rising edge after power-up or after a dropout,
       and not restarted by any other reset
   * - ``c0``
     - ADC cycle of datapath sample 0, given in every report and dwell status
       packet
   * - Subband sample ``m``
     - produced from datapath samples ``16m`` to ``16m + 15``, counted from
       the first frame after the datapath reset
   * - Reported sample number
     - ``m`` modulo 2^32 in reports and dwell status packets
   * - Block
     - 384 subband samples, the first starting at ``m = 0``
   * - ``m_load``
     - frame in which the dwell load strobe reaches the search engine. A
       strobe in the same clock as a frame's last word belongs to that frame
   * - ``n_q``
     - first block boundary strictly after ``m_load``, the first sample
       scaled with the new ``q``
   * - ``n_dwell``
     - ``n_q + 384``, the dwell's first sample
   * - Timing ``t``
     - ``(n - n_dwell) mod 2000``, the timing of the newest sample of an
       output
   * - Update index ``u``
     - ``floor((n - n_dwell) / 2000) mod B``
   * - Interval ``j``
     - ``floor((n - n_dwell) / (2000 B))``, each interval being ``2000 B``
       samples (``B`` ms)
   * - ``n_end``
     - ``n_dwell + 2000 B K``, never for ``K = 0``

Timing, update index and block position are counters, never derived from a
sample number that wraps. Block boundaries are counted from the first frame
after the reset, so a block starts at a multiple of 384 of ``m``. The
reported number wraps at 2^32, and because 2^32 mod 384 is 256, a block
boundary is no longer a multiple of 384 of the reported number after the
first wrap (35.8 min after the reset). Samples outside ``[n_dwell, n_end)``
are correlated but update nothing, and every visit is followed by its
visit-end word, inside a dwell or not.

Peaks and ties
~~~~~~~~~~~~~~

A cell is a peak when ``v[s][t] > v[s][t-1]`` and ``v[s][t] >= v[s][t+1]``,
indices mod 2000, so of a plateau only its first timing counts. Peaks are
ordered by value (larger first), then sequence (lower first), then timing
(lower first). The order of arrival never matters. An empty slot is all
zeros. The detection flag is ``32000 v > T N_s``.

Dwell numbers and settings banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dwell's last blocks are still in flight when the next dwell loads,
because a sample reaches the accumulators up to about 650 samples after it
arrives. clk_dp therefore holds two banks of settings. Every sample from the
requantizer on, and every visit, carries its dwell number, and each stage
switches bank when its own data crosses the new dwell's first sample. The
requantizer switches at ``n_q`` and the later stages at ``n_dwell``. A load
while both banks are in use waits until the older dwell has left the last
stage.

Dwell sequence and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath loads a dwell at frame 0 after every datapath reset, which
gives ``m_load = 0``, ``n_q = 384`` and ``n_dwell = 768``, the values that
the model uses. The supervisor holds the reset until the settings of that
dwell are final, and after a dropout until the ADC and tuner have been
programmed again and the settle time has ended, so the load at frame 0 is
always valid. The first dwell after a reset therefore starts at 768, after
the channelizer history (32 frames) and the 254 samples of delay-line
history have been refilled with samples taken after the reset.

Between resets, the sequencer loads the next dwell when the entry's settle
time has ended, at or after ``n_end`` of a finite running dwell. A load
while a dwell runs ends the running dwell at the new dwell's ``n_dwell``,
whatever its ``K``. The interval that is running then is not complete and
gives no report. The sequencer never moves on from an endless dwell
(``K = 0``) by itself. The dwell ends when you start the sequence again
(clear bit 0 of ``SEQ_CONTROL`` and set it), which loads ``SEQ_FIRST``, or
at a datapath reset. Clearing bit 0 alone stops the sequencer from loading
further dwells and never cuts a dwell, so a finite dwell runs on to
``n_end`` and an endless dwell runs on.

A dwell is open from its start until its last report has been committed,
that is, until ``eth_tx`` has accepted the report's last word. Settings
written to the table or to the correction matrix take effect only with a
new dwell number.

Every datapath reset (the register bit, a loss of lock in PLL A or a clock
loss) marks the open dwell invalid. A dwell number is used only once its
dwell has started. A reset that comes after the load but before the start
sends no packet for that dwell. If it cuts no other dwell, the same number
and settings are loaded again, and otherwise the number goes to the cut
dwell's entry (section Dwell sequencer). After a reset that cut a started
dwell, the sequencer restarts from that dwell's table entry under the next
number, which is the number that its invalid packet gives as replacement.
A reset that finds no open dwell sends no packet, and the next dwell of
the sequence loads at frame 0 under the next number.

Two dwells can be open at once, when the next dwell starts before the last
report of the previous one has been committed (about 400 us after its
``n_end``). A reset then marks both invalid, older first. The sequencer
resumes from the older dwell's entry, and both invalid packets give the
number with which it resumes, which is the next dwell to start. The younger
dwell's entry runs again later as a new dwell with a number of its own.

Reports that were committed before a reset are still sent, and a reset
never cuts a report in the middle of a frame. Such a report can leave after
the invalid packet of its dwell, so match reports to dwells by dwell number
and interval. The field "intervals completed" of the invalid packet gives
the number of reports of the dwell that were committed, so you know how
many to expect. No report of a dwell is built after a reset, so bit 0 of
the report flags (dwell cut short) always reads 0 in this design.
