r58: first sign-off of the compact derivative
=============================================

The derivative with floorplan C (run r57) was built in its development folder (``make compact-layout``, 5 min 21 s;
rebuilt once more for the floorplan's new hold count, with the routed DEF byte-equal) and its views were committed
to views/compact. ``make signoff-compact`` then ran the whole sign-off at 1.1 GHz. It failed on one check only:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kookaburra_compact: run once with --record, and commit it
    SIGNOFF FAIL kookaburra_compact (not signed off): 29 passed; failed: record; ...

Every other check passed. The configuration was new, so runs/signoff.csv had no figures for it. A second whole run
with ``SIGNOFF_FLAGS=--record`` on the same layout ended ``SIGNOFF PASS kookaburra_compact: 29 passed``, and its 28
figures were committed to runs/signoff.csv (commit 54d2067), which release run r59 then held at 30 of 30.

.. list-table:: Sign-off's main figures of the derivative at 1.1 GHz
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - r58
     - Limit or goal
   * - setup at SS, hold at FF
     - +89.4 ps, +6.8 ps
     - clean
   * - power in the sort window
     - 29.90 mW
     - ≤ 33.06 mW
   * - static drop, VDD and VSS
     - 1.104%, 1.194%
     - ≤ 3%
   * - die
     - 24,198 µm²
     - ≤ 24,200 µm²
   * - synthesized cells, cell area
     - 60,426, 10,609 µm²
     -

``make -k compact-checks`` passed in the same build (12 min 26 s), with the figures that run r59 repeated from a
clean checkout (runs/r59_release.rst).

The derivative's layout was built at 833 ps, so a probe of the 1.2 GHz grade ran sign-off's slack, clocks,
electrical, power and drop checks with a configuration that differs from signoff/kookaburra_compact.toml as
signoff/kookaburra_eco_1200mhz.toml differs from its 1.1 GHz twin (clk at 833 ps in both modes, the workload at
833 ps, the power goal 36.07 mW). All five checks passed: setup +13.4 ps, hold +6.8 ps, 30.92 mW. Its goals check
failed, as it must in such a run, because the sort goals need the bench's figures, which a run without the bench
does not measure. The probe's configuration was not committed, and no whole sign-off was run at 1.2 GHz, so the
derivative is not signed off at that grade. Excerpts of the three runs are in ``r58_compact_signoff.txt``.
