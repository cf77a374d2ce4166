Constraints of the routed top
=============================

Three findings of the routed top's whole sign-off run and flat timing were traced to the top's constraints and
sign-off configuration, not to its layout. All runs below read the same final database, netlists and
parasitics as that whole run (``build/signoff_top_full``, with the partition of ``build/signoff_port_full``),
so the layout is unchanged and only the constraints differ. The runs were made with the constraints,
configuration and bench of commit ``7ab0d30``, which differs from what ran only in one comment of
``shift.sdc``.

Shift references of the port-clock pins
---------------------------------------

The whole run's ``sdc`` item failed in shift on every sample input, ``portN_scan_in[1]``, ``portN_rst_n`` and
``portN_scan_out[1]``::

    input_delay/shift fail port0_data[0], port0_data[100], port0_data[101] and 2069 more:
        [-1.278, 2.722] ns against the mean clock arrival at SS (min at most 0, max at least 4)
    output_delay/shift fail port0_scan_out[1], port1_scan_out[1], port2_scan_out[1] and 5 more:
        [1.278, 5.278] ns against the mean clock arrival at SS (min at most 0, max at least 4)

``shift.sdc`` timed these pins against the ``clk_portN`` pin (``at_mean_arrival`` falls back to the bare clock
when no register takes the clock), while the configuration's entry for every shift pin judged them against
the clock's mean arrival. The top has no register on a port clock, so no such mean is a figure of the top,
and the number that sign-off read (1.278 ns, equal to the ``clk_core`` mean at SS) stood for nothing. The
configuration now judges the sample pins and chain 1 of each partition against the pin in shift, and
``shift.sdc`` names ``-clock clk_portN`` for chain 1 directly. The port reset pins left this list because they
are now held (next section). After the change::

    input_delay/shift pass holds at 3 corners
    output_delay/shift pass holds at 3 corners
    pending/* fail nothing fails under the pending row antalya_bpp:sdc: remove the row

That configuration could not stay. The lock check refuses ``against`` in any file that is not locked
(``fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets``,
seen in a clean-clone run of the test command), and the locked limits set ``against = "pin"`` for the sample
ports in ``func`` only. The entry was taken out again, so in shift sign-off still judges these pins from the
port clock's mean arrival, which the top cannot give, and the ``sdc`` item stays open in
``signoff/pending`` as a limit that does not state the shift reference. ``shift.sdc`` keeps the pin as its
reference, which is what the partition's view needs. No run was made after the entry was removed.

Every other ``sdc`` item passes, so the check now fails only on the stale pending row.

Reset pins in shift
-------------------

Flat timing in shift read a removal miss of 1,239.0 ps at SS (1,018.5 ps at FF) for ``port0_rst_n`` at
``u_port0/u_core_port_reset_sync/stages[0]``, which is clocked by ``clk_core`` at 1.51 ns. ``shift.sdc`` drove
the reset pins as tester inputs from 0 ns, and ``test_mode`` takes them past the synchronizers. The tester
now holds every reset pin high for the whole shift (*Antalya-BPP Specification*, section Scan), and
``shift.sdc`` holds the pins at 1 by case analysis, which leaves their paths untimed in shift. The scan shift
simulation drives the top's reset pins from the bench and fails the run when one of them leaves 1 while the
chains shift.

``verify/shift.sh build/verify/shift`` (the command of ``make verify-shift``) on the final databases, with the
new bench::

    chain top_chain: length 6342 (expected 6342), parity 0 (expected 0), 0 of 1024 bits wrong at the expected length: ok
    chain port0_chain0: length 4258 (expected 4258), parity 0 (expected 0), 0 of 3108 bits wrong at the expected length: ok
    SHIFT PASS

All 19 chain lines are ``ok`` and both levels print ``SHIFT PASS``. To see the check fail,
``SHIFT_RESET_PULSE=2 verify/shift.sh build/verify/shift_reset_selftest`` pulses ``port0_rst_n`` low for one
cycle at 36,830 ns. Every chain still shifts correctly, and the run fails on the reset alone (exit status 1)::

    reset pins 1111111011 during shift at 36830.0 ns: FAILED
    SHIFT FAIL

The partition's own shift constraints still bound ``port_rst_n`` as an asynchronous input (one core period,
no hold check) instead of holding it, so no reset path is left untimed at that level, and the partition's
shift bench is unchanged.

Output hold on ``cfg_phase``
----------------------------

The whole run read an output hold of -283.4 ps on ``cfg_phase`` at SS. The path, from an own OpenSTA session
on the same netlists and parasitics::

     97.1   97.1   clock network delay (propagated)
            97.1 ^ u_clkrst.cfg_phase$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
           844.3 v cfg_phase (out)                      after 22 hold buffers, hold15824 to hold15098
    1119.7 1119.7   clock network delay (propagated)     at this session's register nearest the mean

``cfg_phase`` leaves the divider's register, which is clocked at the root, and its budget (400 ps and 0 ps
against ``clk_core``) counted from the ``clk_core`` register nearest the mean (``u_band3.entry_chunk[36]``,
1.224 ns at SS). The flow had added 22 hold buffers (about 540 ps at the earliest) toward the estimated mean
of the tree stage and still fell short on the routed clock. The user of ``cfg_phase`` is the chip's AXI4-Lite
master, which *Antalya-BPP Integration Notes*, section Clocks, has the chip clock at the arrival that its
AXI4-Lite pins count from, the mean of ``clk_cfg`` (``u_regs.state[1]``, 0.336 ns at SS). The budget had named the wrong arrival, and the cause is the
constraint, not the tree, since the divider's register must stay at the root. ``func.sdc`` and ``shift.sdc``
now time ``cfg_phase`` with the AXI4-Lite pins against ``clk_cfg``, at the specification's 400 ps and 0 ps.

On this database the hold buffers that the old reference asked for now cost setup::

    output_setup/func/SS fail -0.1377 ns (at least 0), u_clkrst.cfg_phase$_SDFF_PN0_/QN to cfg_phase

Taking the buffers' delays out of the routed path leaves an arrival of about 0.30 ns at the earliest and 0.37
ns at the latest, against a required 0.33 ns (hold) and 0.85 ns (setup) at SS, so a build with these
constraints needs about 30 ps of hold delay there. This is an estimate from the routed path, and no such build
was made.

Runs and figures
----------------

``signoff run signoff/antalya_bpp.toml --only timing,crossings --out build/signoff_top_sdc -j 3`` took 50
minutes, 18 of them in extraction. Its ``crossings`` failed on the configuration's shift entry for the reset
pins, which no longer matched any crossing once the pins were held::

    fail other/rst_n#2: rst_n, rst_cfg_n, port*_rst_n: matches no crossing that an earlier entry has not taken

The entry was removed, and ``signoff run ... --only crossings --out build/signoff_top_crossings_sdc -j 3`` then
gave ``PASS  crossings    4 of 4 items passed``. Flat timing is ``checks/flat_timing.tcl`` in the four
sessions of ``make checks-flat``, run in sta with 3 threads on the whole run's netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - item, worst slack
     - before (``build/signoff_top_full``)
     - after (``build/signoff_top_sdc``)
     - at TT, FF after
   * - sign-off ``sdc``, shift inputs and outputs
     - 2,072 inputs and 8 outputs off by 1.278 ns
     - pass
     - pass
   * - output hold, func, ``cfg_phase``
     - -283.4 ps
     - +513.2 ps
     - +324.8, +218.7 ps
   * - output setup, func, ``cfg_phase``
     - +872.3 ps
     - -137.7 ps
     - +92.8, +220.1 ps
   * - output hold, func, worst port
     - -283.4 ps (``cfg_phase``)
     - -79.5 ps (``m_axis_tvalid``)
     - -238.9, -327.7 ps
   * - output hold, shift, worst port
     - -283.4 ps (``cfg_phase``)
     - +68.1 ps (``port7_scan_out[0]``)
     - +31.1, +10.2 ps
   * - setup, shift, SS
     - +3,933.4 ps (``rst_n``)
     - +4,864.3 ps
     -
   * - sign-off port skew, shift, ``clk_core``, SS
     - 1,176.1 ps, 3 of 196 registers
     - 1,168.8 ps, 1 of 183 registers
     -
   * - flat hold, shift, SS
     - -1,239.0 ps (``port0_rst_n`` removal)
     - -479.6 ps (cfg to core)
     -
   * - flat hold, shift, FF
     - -1,018.5 ps
     - -638.7 ps
     -
   * - flat hold TNS, shift, SS
     - -367,185.6 ps
     - -333,904.2 ps
     -
   * - flat setup, func, SS
     - -1,232.5 ps, TNS -174,201.2 ps
     - -1,232.5 ps, TNS -174,338.9 ps
     -

The rest of the timing items, the electrical misses and the ``clk_core`` clock misses are those of the whole
run. Shift hold stays at -479.6 ps (``u_axil.request_data`` into ``u_regs.template_data_core``).

Open
----

- Output hold on ``m_axis_tvalid`` and ``m_axis_tlast`` misses by 79.5 ps at SS (327.7 ps at FF). It was
  behind ``cfg_phase`` in the whole run: the root's core reset synchronizer (``u_core_reset_sync.stages[1]``,
  at 0.10 ns) forces the stream's handshake outputs, whose budget counts from the ``clk_core`` mean.
- The ``clocks`` item ``port_skew/shift/clk_core`` now fails on ``cfg_phase``'s register alone (0.109 ns
  against a mean of 1.278 ns at SS), and the same register stands among the 184 over in func. Sign-off
  compares it with the ``clk_core`` mean although its budget counts from ``clk_cfg``. It needs a listed
  offset with its reason, which is outside these changes.
- Flat timing in shift still misses hold by about 161 ps from the sample inputs into the capture registers
  (``port0_data[19]`` into ``u_port0/u_capture/row_data[19]``), which are timed with a minimum input delay
  of 0 ns at the ``clk_portN`` pin. This was in the whole run's flat timing too and was not changed.
- The top was not rebuilt with the new ``func.sdc``, so the hold repair against the ``clk_cfg`` reference was
  not run. The whole sign-off run was not repeated, and ``runs/signoff.csv`` was not recorded again.
