window-sweep-01: choosing rxsec's start window
===============================================

Run throughput-r13-02 showed that a 256-word start window leaves ``rxsec``
below the three links' peak when a longest MPDU and a 2,862-byte one come in
turn. This run measured the same alternation with the second length stepped
from 2,000 to 5,000 bytes in steps of 100, for start windows of 256, 128,
64, 32, 16 and 8 words, to choose ``START_WORDS`` for ``rxsec``.

What was run
------------

``tests/throughput/window_sweep.sh /var/cache/rxsec/alloc2/sweep 256 128 64
32 16 8`` on the worktree of branch ``alloc2`` (parser reading
``rxsec_config::START_WORDS``). ``tests/throughput/gen.py --sweep`` wrote the
31 cases into the build folder (24 CCMP-128 MPDUs each, 11,454 bytes and the
second length in turn, three links, both outputs ready, about 40 MB, not
committed). For each window the script copied ``rtl/rxsec_config.sv`` with
``START_WORDS`` set, built the top-level testbench in Verilator 5.046 with
``-j 4`` and played the 31 cases through ``tests/throughput/run.sh``, which
fails a case below 1,067 MPDU bytes per 1,000 cycles. Each build took about
3.5 minutes and each pass over the cases about 1.5 minutes.

Four more cases were played afterwards on the builds for 128 and 64 words,
from a case list in the build folder written with ``throughput_case`` of
``gen.py``: the alternation with 3,872 and with 3,880 bytes, and a longest
MPDU followed by four MPDUs of 943 or of 1,071 bytes (40 MPDUs each).

Results
-------

MPDU bytes per 1,000 cycles over packets 4 to 21, as the script prints them
(``*`` below 1,067). Every bench passed, with every output checked.

======  ======  ======  ======  ======  ======  ======
Second  256     128     64      32      16      8
======  ======  ======  ======  ======  ======  ======
2,000   1,250   1,250   1,250   1,250   1,250   1,250
2,500   1,225   1,225   1,225   1,225   1,225   1,225
2,800   1,211   1,211   1,211   1,211   1,211   1,211
2,900   1,000*  1,207   1,207   1,207   1,207   1,207
3,000   1,007*  1,204   1,204   1,204   1,204   1,204
3,300   1,028*  1,191   1,191   1,191   1,191   1,191
3,600   1,049*  1,179   1,179   1,179   1,179   1,179
3,800   1,063*  1,173   1,173   1,173   1,173   1,173
3,900   1,069   1,069   1,170   1,170   1,170   1,170
4,000   1,077   1,077   1,165   1,165   1,165   1,165
4,300   1,098   1,098   1,156   1,156   1,156   1,156
4,400   1,104   1,104   1,104   1,152   1,152   1,152
4,700   1,126   1,126   1,126   1,126   1,143   1,143
4,800   1,133   1,133   1,133   1,133   1,133   1,139
4,900   1,140   1,140   1,140   1,140   1,140   1,140
5,000   1,145   1,145   1,145   1,145   1,145   1,145
======  ======  ======  ======  ======  ======  ======

The rows left out follow the same pattern. With 256 words all ten lengths
from 2,900 to 3,800 bytes fall below the peak. A pair drops to about one
longest MPDU's lane time (129,087 to 129,231 cycles for nine pairs) once the
medium MPDU lands whole and leaves fewer words free than the window, which
happens from 2,900 bytes with 256 words, 3,900 with 128, 4,400 with 64,
4,700 with 32 and 4,800 with 16. With 8 words no step blocks. From 4,900
bytes the medium MPDU (616 words) no longer lands whole, and every window
gives the same figure. Once blocked, the rate rises with the medium MPDU's
bytes, so a larger window blocks at a lower rate.

The four further cases (MPDU bytes per 1,000 cycles):

==============================  =========  =========
Case                            128 words  64 words
==============================  =========  =========
11,454 and 3,872 in turn        1,068      1,169
11,454 and 3,880 in turn        1,068      1,170
11,454 and four of 943          1,052*     1,153
11,454 and four of 1,071        1,087      1,087
==============================  =========  =========

A window of 128 words keeps every step of the sweep above the peak, but by
2 bytes at 3,900 and by 1 at 3,872 bytes, one byte above the shortest
medium MPDU that blocks it. Four MPDUs of 943 bytes fill the same 488 words with fewer bytes
and fall below the peak. With 64 words the pair blocks only once the medium
MPDUs take more than 550 words. Four MPDUs of 1,071 bytes are the first such
split, and they gave 1,087.

Choice
------

``rxsec`` takes 64 words. It is the largest candidate that keeps the sweep
and the split cases above the peak with a margin (1,087 at the least),
where 128 meets the sweep by 1 to 2 bytes and fails a split of the same
size. A smaller window would raise the derived receive-stall bound by 5
cycles a word (interface specification, Timing) for no gain in these cases.
64 words are more than the header region and one block, so the start needs
no further argument. ``rxsec_s32`` keeps 256 words.

Failed or unchecked
-------------------

The first pass of this sweep lost the 16-word column, because
``tests/throughput/run.sh`` was edited while the sweep ran. The run above
is a second, complete pass, which rebuilt every window. Only CCMP-128 was
swept, and only a longest MPDU as the first of the pair. GCMP-256 lanes are
faster and were not measured here. The split cases were played once each,
on one seed.
