Run release-eq-01: the parameterized RTL at eight banks against release 1.2
===========================================================================

The staging bank count became a parameter of the RTL (package ``rxsec_config``), and
the parser's early start for a larger staging is built only where the bank count allows
it. We checked that ``rxsec``, with eight banks, is still release 1.2 in three ways, on
the working tree that became the commit after 5670e87.

Synthesis of the current RTL (``make synth``) and of release 1.2's copy
(``release/1.2``, ``make synth RTL_FILES=...``) gave the same netlist byte for byte::

    89e0c11861013cc2aa665d2135668aa44498063749dd595d08f0e812f800faf6  release.v
    89e0c11861013cc2aa665d2135668aa44498063749dd595d08f0e812f800faf6  current.v

The first try at 5670e87 did not: the early start's room flag was a register whose input
was constant at eight banks, and synthesis keeps every register, so the netlist had an
extra flop and 50 more wires. The flag now exists only in the generate branch of the
larger staging.

The equivalence check of the two netlists (``make equivalence-release``, the release's
netlist as the golden side) ended EQUIVALENT (exit 0) in about a minute. With one AND
gate of the current netlist made an OR (``tests/own_checks_fail.sh``), it ended
NOT-EQUIVALENT (exit 1) after about three minutes, naming the staging bank 0 SRAM's
chip enable.

A clean build of ``rxsec`` from the same working tree (``make final`` in an empty build
folder, 8 min 26 s on four threads) rebuilt releases 1.0 and 1.1 against their digests
and then release 1.2's ECO, whose final DEF and netlist match ``release/1.2/layout.sha256``
(``make check-release``)::

    final.def: OK
    final.v: OK

Not run here: the sign-off of ``rxsec`` on this build.
