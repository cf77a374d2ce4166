Scan shift simulation
=====================

``make verify-shift`` (``verify/shift.sh``) reads each level's stitched netlist from its database, checks
that every scan flop stands in exactly one chain of the chain list, and shifts a pattern through every chain
in Verilator with cell models taken from the kit's Liberty and the project's own clock-gate model, with
``test_mode`` and ``scan_en`` high. Each chain must show the pattern at its ``scan_out`` after exactly its
length, with the inversion its list gives.

Final netlists
--------------

``make verify-shift`` on the partition's final database, that of the second ECO round
(``build/port/eco/6_eco.odb`` with ``build/port/eco/scan_chains.txt``), and on the top's final database
(``build/top/final/6_final.odb`` with ``build/top/scan/chain.txt``), both built by the stages of commit
``9fd4a99``::

    scan_expect: 6590 scan flops, chains of 4258, 2332 flops, scan_out parities 0, 0, 0 faults
    scan_expect: 6342 scan flops, chains of 6342 flops, scan_out parities 0, 0 faults
    chain partition_chain0: length 4258 (expected 4258), parity 0 (expected 0), 0 of 3108 bits wrong at the expected length: ok
    chain partition_chain1: length 2332 (expected 2332), parity 0 (expected 0), 0 of 5034 bits wrong at the expected length: ok
    SHIFT PASS
    chain top_chain: length 6342 (expected 6342), parity 0 (expected 0), 0 of 1024 bits wrong at the expected length: ok
    chain port0_chain0: length 4258 (expected 4258), parity 0 (expected 0), 0 of 3108 bits wrong at the expected length: ok
    chain port7_chain1: length 2332 (expected 2332), parity 0 (expected 0), 0 of 5034 bits wrong at the expected length: ok
    SHIFT PASS

The lines for the other partition chains at the top's pins are alike: all 17 chains at the top's pins and
the partition's two at its own pins shift.

Earlier run, before routing the top
-----------------------------------

Inputs of this run: the routed partition ``build/port/final/6_final.odb`` with its chain list, and the top's
stitched tree database ``build/top/scan/4_2_scan.odb`` (commit ``6c304b2``'s RTL), since the top has no
final database yet. The routed partition uses ``ICGx4`` clock gates, which the clock-gate model did not
cover at first, so Verilator stopped on a missing module; the model now covers both drives::

    scan_expect: 6590 scan flops, chains of 4258, 2332 flops, scan_out parities 0, 0, 0 faults
    scan_expect: 6146 scan flops, chains of 6146 flops, scan_out parities 0, 0 faults
    chain partition_chain0: length 4258 (expected 4258), parity 0 (expected 0), 0 of 2912 bits wrong at the expected length: ok
    chain partition_chain1: length 2332 (expected 2332), parity 0 (expected 0), 0 of 4838 bits wrong at the expected length: ok
    chain top_chain: length 6146 (expected 6146), parity 0 (expected 0), 0 of 1024 bits wrong at the expected length: ok
    chain port7_chain1: length 2332 (expected 2332), parity 0 (expected 0), 0 of 4838 bits wrong at the expected length: ok
    SHIFT PASS

The lines for the chains of ports 0 to 6 are alike.

All 17 chains at the top's pins pass (the top's chain and two for each partition), as do the partition's two
at its own pins.

Self-test
---------

``make verify-shift-selftest`` leaves the scan input of the flop at position 100 of the partition's chain 0
open in the netlist, and the check must fail at the partition's pins and at port 0 of the top. The first run
of it stopped in the script itself, because the flop was looked up by its escaped name; it is now looked up
by the name the chain list gives. Then::

    chain partition_chain0: length -1 (expected 4258), parity -1 (expected 0), 1453 of 2912 bits wrong at the expected length: FAILED
    chain port0_chain0: length -1 (expected 4258), parity -1 (expected 0), 1508 of 2912 bits wrong at the expected length: FAILED
