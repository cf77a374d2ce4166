Coverage of the RTL
===================

``signoff run signoff/antalya_bpp.toml --only coverage`` and the same for ``signoff/bpp_port.toml``,
2 cores each, with the bench's runs as configured: the ten runs of ``tb/antalya_bpp_tb.sv`` for the
top, and the ``workload`` run with ``u_port0`` as the instance for the partition.

Both levels were above the bar of 90% of lines and branches with the bench as first written. What
stayed uncovered is the FIFO's full branch and the overflow count behind it, which the specified port
rate never reaches, and the ``test_mode`` bypass of the reset synchronizers.

The full branch is now reached by the ``overflow`` run, which ends with a burst of 24 flagged rows on
every port with the port clocks at twice the core clock, 2.67 times the specified rate. Rows are lost
and every port's OVERFLOW counter reads 7. The ``test_mode`` bypass belongs to shift mode, which the
functional bench never enters and the scan shift simulation covers on the netlists, so it is excluded
in both configurations with that reason.

============  ===================  ===================  ===================  ===================
level         lines, before        branches, before     lines, after         branches, after
============  ===================  ===================  ===================  ===================
top           99.404% (667/671)    98.131% (210/214)    99.147% (697/703)    98.649% (219/222)
partition     97.668% (335/343)    94.382% (84/89)      97.661% (334/342)    95.402% (83/87)
============  ===================  ===================  ===================  ===================

The top's RTL changed between the two runs (its SLOTS counter now counts in bytes), so the totals
differ. After, from the tool::

    antalya_bpp  lines 99.147 % (at least 90), 697 of 703 covered; not rtl/bpp_regs.sv:234,
                 rtl/bpp_regs.sv:235, rtl/bpp_regs.sv:237, rtl/bpp_regs.sv:238 and 2 more
                 branches 98.649 % (at least 90), 219 of 222 covered; not rtl/bpp_regs.sv:234 (if),
                 rtl/bpp_regs.sv:237 (if), rtl/bpp_regs.sv:240 (if)
    bpp_port     lines 97.661 % (at least 90), 334 of 342 covered; not rtl/bpp_fifo.sv:56,
                 rtl/bpp_fifo.sv:57, rtl/bpp_window.sv:250, rtl/bpp_window.sv:251 and 4 more
                 branches 95.402 % (at least 90), 83 of 87 covered; not rtl/bpp_fifo.sv:56 (if),
                 rtl/bpp_window.sv:250 (if), rtl/bpp_window.sv:253 (if), rtl/bpp_window.sv:256 (if)

What remains uncovered in the top is the carry of the SLOTS counter out of its lower bytes, which
needs 256 slots, about 2 ms of core time, and is left open rather than excluded.

On the RTL of commit ``b8d1eb0`` (results in 44-bit chunks) and the bench with the nine-row bursts, the
CI run of ``make test`` gave::

    antalya_bpp  lines 99.180 %, branches 98.723 %
    bpp_port     lines 97.661 %, branches 95.402 %

The partition's figures are unchanged, since its bench is still the ``workload`` run alone.

With the shared westbound result bus (commit ``3608f4e``) and the twelve runs of the bench (commit
``74e296f``), ``make coverage-top`` and ``make coverage-port`` (4 cores each) gave::

    antalya_bpp  lines 99.189 % (at least 90), 734 of 740 covered; not rtl/bpp_regs.sv:243,
                 rtl/bpp_regs.sv:244, rtl/bpp_regs.sv:246, rtl/bpp_regs.sv:247 and 2 more
                 branches 98.776 % (at least 90), 242 of 245 covered; not rtl/bpp_regs.sv:243 (if),
                 rtl/bpp_regs.sv:246 (if), rtl/bpp_regs.sv:249 (if)
    bpp_port     lines 97.661 % (at least 90), 334 of 342 covered; not rtl/bpp_fifo.sv:56,
                 rtl/bpp_fifo.sv:57, rtl/bpp_window.sv:250, rtl/bpp_window.sv:251 and 4 more
                 branches 95.402 % (at least 90), 83 of 87 covered; not rtl/bpp_fifo.sv:56 (if),
                 rtl/bpp_window.sv:250 (if), rtl/bpp_window.sv:253 (if), rtl/bpp_window.sv:256 (if)

Every line and branch of the new bus, the grant relay, the request delay and the landing entries is
reached. What the top leaves uncovered is still the carry of the SLOTS counter, and the partition's
figures are unchanged because its RTL and its bench are.
