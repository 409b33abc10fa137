Run early-start-01: the early start at eight banks
==================================================

The review of the derivative's plan (design review, M5.2) held that the early start
needs only the largest MPDU to fit, so ``rxsec``'s eight banks could use it too. We
measured it with a scratch copy of the RTL at commit 9c7aa1c in which the parser's
``EARLY_START`` was set to 1, through the throughput bench (``tests/throughput/run.sh``,
cases of 11,454-byte MPDUs back to back on three links, no back-pressure). The copy is
not kept: ``rxsec`` stays release 1.2.

=========================  ===========  =============  ==============  =================
Design                     CCMP-128     GCMP-256       Lane occupancy  Longest stall
                           (B/kcycle)   (B/kcycle)     (CCMP-128)      (CCMP-128)
=========================  ===========  =============  ==============  =================
``rxsec``                  795          1,136          50%             12,907 cycles
``rxsec``, early start     1,387        1,985          92%             12,293 cycles
``rxsec_s32``              1,591        2,275          99%             11,459 cycles
=========================  ===========  =============  ==============  =================

The figures are payload bytes per 1,000 cycles over each run's steady-state window
(MPDUs 4 to 13). ``rxsec``'s row is run throughput-01's, and ``rxsec_s32``'s came from
the same bench with the testbench's DUT renamed by hand at commit 5670e87. With the
early start, eight banks pass the derivative's goal of 1,067, but lane 1 idles while the
third MPDU lands behind the first's free. Only the throughput bench was run on the
scratch copy, no sign-off bench, synthesis or layout.
