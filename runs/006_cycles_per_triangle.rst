Placed size for each sharing factor
===================================

Each legal value of ``CYCLES_PER_TRIANGLE`` was taken through placement
repair in its own build folder (``make place K=3`` and so on). All four meet
setup at SS after placement, with ideal clocks.

====  ================  ============  ===========  =========  ========
K     synthesis cells   placed cells  placed area  WNS        SLVT
====  ================  ============  ===========  =========  ========
3     48,982            52,715        10,754 um2   +24.7 ps   0.2%
4     44,439            48,017        9,904 um2    +14.8 ps   2.6%
5     40,761            44,428        9,330 um2    +18.3 ps   2.1%
6     39,790            42,984        9,088 um2    +17.3 ps   2.3%
====  ================  ============  ===========  =========  ========

Placed cells exclude taps and macros. K = 4 comes nearest the planned 50,000
placed cells (1,983 short), ahead of K = 3 (2,715 over). The clock tree and
hold repair will add cells to each.
