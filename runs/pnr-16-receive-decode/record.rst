Route of the two-step receive decode (unfinished)
=================================================

``make pnr-seeds`` placed and routed ``9b64118`` (the receive FIFO's commit
pointer decoded in two registered steps, with the kept broadcast copies of
``1c5cc23``) on seeds 1 to 4, the only place-and-route runs on the machine
after the first 20 minutes. No seed converged. After 57 to 62 minutes of
routing the router still held 117,000 to 143,000 arcs and ripped up about
as many as it routed on every seed, and the runs were stopped so that the
session's results could be recorded. There are no routed figures, so the
receive decode's effect on clk_eth is not measured.

.. list-table::
   :header-rows: 1

   * - Seed
     - Arcs left
     - Routing time (s)
   * - 1
     - 143,228
     - 3,414
   * - 2
     - 126,633
     - 3,734
   * - 3
     - 117,096
     - 3,574
   * - 4
     - 138,252
     - 3,476

Routes that converged this session did so in 65 minutes or less with
fewer than 30,000 arcs left at the hour (``runs/release-03``,
``runs/release-04``). Counting the netlists with the kept broadcast
copies, one seed of eight converged (``1c5cc23`` seed 3), against four of
twelve without them (``ce4ee18`` seeds 2 and 4, ``e49195a`` seed 2,
``dc8ddb2`` seed 4). Most of the others in both groups were stopped before
``PNR_LIMIT``, so the counts are a hint, not a measurement. The kept copies add
6,944 flip-flops, and this is the first sign that they cost more in
routing than they save. The next route should drop them, or keep only the
four group registers, and compare four seeds of the same netlist with and
without.

Not run: crossings, hold and path survey (no routed design).
