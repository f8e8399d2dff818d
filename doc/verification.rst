.. ===========================================================================
.. verification.rst
.. Testbench runs, figures and known gaps
.. ===========================================================================

==============================================
Mactra-FDXEC receive port: verification
==============================================

1 Method
========

The reference model (``model/fdxec_model.py``) is written from the design
specification and the interface specification, one function for each
arithmetic step. Its own unit tests (``model/test_fdxec_model.py``) check
the rounding and saturation helpers, each step on hand-computed cases, the
slicer levels, the gradient restarts, the update, the type write, the
resynchronization and the register map. A generator (``tests/gen_cases.py``)
drives the model with fixed seeds and writes the stimulus and the expected
outputs of each case into ``tests/cases/``. The vectors carry no timing.

The top-level testbench (``tb/fdxec_tb.sv``) is written from the two
specifications without reference to the RTL. It offers and takes the words
of a case with a timing pattern of its own for each run, runs the case's APB
operations at their anchors, and compares every equalized tone and pilot
sum bit for bit, in order. Through-bus words are checked against the
testbench's own random data. Protocol assertions hold every interface to
the handshake rules and to the reset rules of the interface specification.

The sign-off command runs the testbench in Verilator on the RTL, measures
its coverage and draws its mutants. The project's own scripts add a
four-state reset simulation, a scan shift simulation, the SLVT share, the
layer check, the idle-power ratio and the clock-gate check of the tone
pipeline (section 2.4).

2 Runs
======

The testbench has twelve runs, listed in the following table, which is the
most that sign-off allows. Every run but the workload uses short symbols
(32 to 256 tones, and a few of 1,024 or 3,840 where a case needs the
distance).

.. table:: Testbench runs

   ====================  ===================================================================
   Run                   Purpose
   ====================  ===================================================================
   workload              27 symbols of 3,840 tones at full rate, update and slip symbols,
                         APB register and memory traffic, odd gaps; figures and power
                         windows
   eq_backpressure       ``eq_ready`` low for 1, 2, 3 and random cycles in mid-burst
   stall_read            stalls starting in every cycle of a read, APB reads of both banks
   reset_core            core reset alone in mid-traffic with every input valid, an access
                         on each interface in the first cycle after it, a CONFIG write
                         issued during the reset, and 48 short core resets against CONFIG
                         writes in flight; six held core resets on symbols of 3,840
                         tones, each with one stream past a symbol start and the other
                         not (section 2.1); the release of a core reset swept against a
                         memory write (section 2.2)
   reset_apb             APB reset alone in mid-traffic, an APB access in its first cycle;
                         APB resets swept across the end of a core reset against a fill
                         (section 2.3)
   sideband              late and missing sideband commands
   slips                 slips on back-to-back symbols, after a burst with no gap, on an
                         update symbol and between updates
   pe_hold               ``sb_pe_ready`` held low across a whole symbol
   saturation            values at and beyond every reachable saturation point, tones
                         where the tap-first order changes the decision
   memory                two values written to one word and the second read back, a type
                         write during traffic, ``apb_pslverr`` cases
   random                random gaps and backpressure on every interface (two seeds)
   ====================  ===================================================================

2.1 Held core resets
--------------------

A held core reset stands the two tone streams at set positions before the
core reset acts, and the testbench checks the positions where it acts. The
held resets of the reset_core run are listed in the following table, by
the tones of symbol ``n`` that each stream has taken. The receive side
taking tones 0 to 2 while the reference has not taken tone 0 cannot be
reached, because each skid buffer holds two tones and the join takes the
heads together. Each reset is followed by two symbols processed in full,
checked word for word against the model.

.. table:: Held core resets

   =====  ============================  ============================  ===============
   Reset  Receive tones taken           Reference tones taken         First processed
   =====  ============================  ============================  ===============
   0      to tone 0 of ``n``            to tone 3,838 of ``n - 1``    ``n + 2``
   1      to tone 0 of ``n``            to tone 3,839 of ``n - 1``    ``n + 2``
   2      to tone 1 of ``n``            to tone 3,839 of ``n - 1``    ``n + 2``
   3      to tone 3,838 of ``n - 1``    to tone 0 of ``n``            ``n + 1``
   4      to tone 3,839 of ``n - 1``    to tone 0 of ``n``            ``n + 1``
   5      to tone 3,839 of ``n - 1``    to tone 1 of ``n``            ``n + 1``
   =====  ============================  ============================  ===============

2.2 Release sweep
-----------------

The core carries out a request only if its synchronized copy is low in the
first cycle after a core reset. The reset_core run ends with 16 memory
writes, against each of which ``core_rst_n`` rises at a chosen core cycle,
so that the synchronized request first stands high from three cycles
before to four cycles after that first cycle, each place twice. The
testbench predicts the synchronized copies from the port timing alone,
because sign-off's bench may not look inside the design. Both pass two core
flops, and the request is raised on the APB edge that samples the setup
phase. The reset's two flops are confirmed in every try by ``rx_ready``,
which must rise on the third edge after ``core_rst_n``. A write seen in
reset or in the first cycle must end with ``apb_pslverr`` and
``STATUS[1]`` set and leave the word unchanged. A write seen later must be
carried out. The word is read back through ``MEM_RDATA0`` and
``MEM_RDATA1`` after each try. Two tries fall in the first cycle, both
raised after ``core_rst_n`` rose, six in reset and eight later. A copy of
the RTL with ``u_apb.armed`` held at 1 carries out both first-cycle
writes, and the run fails on the ``apb_pslverr``, ``STATUS`` and
read-back checks.

2.3 Stale acknowledge sweep
---------------------------

The reset_apb run ends with 56 tries, each of which writes a known word,
asserts a core reset, and then lowers ``apb_presetn`` and starts a fill on
the next APB edge, so that the fill's setup is sampled as the APB reset
acts. The master drops the fill once the APB reset has acted. ``core_rst_n``
rises from 24 core cycles before to 31 after ``apb_presetn`` falls, one core
cycle further in each try, so that the APB reset acts from one APB cycle
before to four after the end of the core reset, as each domain sees them.
After the APB reset the known word is read through ``MEM_ADDR``,
``MEM_CMD`` and ``MEM_RDATA0`` and ``MEM_RDATA1``, and ``STATUS``, all
checked exactly while the fill may still keep the core busy. The filled
field is read back once the fill is surely done, which shows whether the
core carried it out, and this must agree with the rule of section 2.2.

The testbench predicts from the port timing whether the APB side still
sees the core in reset when its reset acts, which clears the raised
request. A try in which the fill is carried out and its request cleared is
in the hazard window, and the sweep fails unless at least one is. By that
prediction 13 tries fall in the window (``core_rst_n`` rising 9 to 21 core
cycles after ``apb_presetn`` falls), 33 carry out the fill with the request
kept and 10 see it in reset.

2.4 Clock gates of the tone pipeline
------------------------------------

A stage's clock may rise only in a cycle in which the pipeline advances and
the stage takes a valid tone, and an operand register's only for a
symbol's first tone. No port shows a gate that also opens on bubbles, so a
testbench of its own (``tb/fdxec_gating_tb.sv``) runs the top-level
testbench and watches the 74 stage and operand gates of the staging tags,
the rotator, the echo unit, the equalizer and the gradient unit from
inside the design. In every cycle it compares each gate's edge with the
stage's load condition, formed from the staging copy of the stall and the
valid and first tags before the edge. Every gate must also meet a bubble
and a stall in the run. ``make -f tools/checks.mk check-gating`` runs it
on the random, stall_read, eq_backpressure and slips runs, and
``check-gating-fault`` shows it failing on a copy of the RTL with the
rotator's stage 5 gate held open on bubbles (24,981 wrong cycles in the
random run). Sign-off cannot run this testbench, because its bench may not
look inside the design and its mutants run on a flattened copy.

2.5 APB change proved against release 1.1
-----------------------------------------

The change that lets the APB block survive an abandoned transfer
(``eco/fdxec_apb.patch``, interface specification section 4.1) is proved
not to alter the block where ``apb_psel`` keeps APB's rule. A miter
(``eco/proof/fdxec_apb_miter.sv``) drives release 1.1's block and the
changed one with the same free inputs and asserts that every output of the
two is equal at every step. It assumes that the two blocks power up in the
same state, that ``apb_rst_n`` is low at the first ``apb_pclk`` edge, and
APB's rule for ``psel``: after an edge at which ``apb_rst_n`` and ``psel``
are high and ``psel``, ``penable`` and ``pready`` are not all high, ``psel``
is high at the next edge unless ``apb_rst_n`` is low there. Nothing else is
assumed: ``penable``, the address, direction and data, ``scan_en``, the core
reset and the core side's inputs are free, so the proof also covers every
master that keeps the rest of APB's rule. Both clocks are free (SymbiYosys
``multiclock on``), so every interleaving of their edges is covered, and
the kit's clock-gate cell is a latch-based model of the proof's own
(``eco/proof/icg_model.sv``).

``make prove-apb-rule`` proves it without bound with ABC's PDR, in 20 to
26 s, and passes only on sby's PASS, read from its status file.
``make prove-apb-rule-fault`` passes only if the same proof fails twice:
without the rule for ``psel`` (a master that abandons a transfer at the
next edge, where release 1.1 keeps or raises ``apb_pready`` and the change
keeps it low) and on a copy of the change with one polarity inverted (a
``MEM_CMD`` write with ``psel`` held, whose ``apb_pready`` the wrong copy
never raises). The note Proof of the APB change under APB's rule, beside
the proof, gives the exact statement.

The proof covers the RTL in a zero-delay model, from the first APB reset
on. It does not cover the netlist, timing, metastability, the top level or
the reset synchronizer that drives ``apb_rst_n``, nor the changed block's
behaviour when a transfer is abandoned.

2.6 Abandoned transfers
-----------------------

A testbench of its own (``tb/fdxec_abandon_tb.sv``, top
``fdxec_abandon_tb``) checks the rule for abandoned transfers (interface
section 4.1). It is written from the interface specification alone, without
reference to the APB block's RTL or to its change. It drives the APB port
directly, keeps the tone streams idle, and abandons transfers by driving
``apb_psel`` low before the edge at which ``apb_psel``, ``apb_penable`` and
``apb_pready`` are all high. The transfers are abandoned in each state of
the rule, as follows.

- Before the core takes them. ``CONFIG``, ``SLIP_STEP`` and ``MEM_CMD``
  writes are dropped in their setup phase, on the edge right after a
  completed core write whose handshake is still falling. ``CONFIG``,
  ``MEM_CMD`` and ``SLIP_STEP`` writes are also held for up to 40 access
  cycles behind an abandoned fill, and dropped before the fill ends. Each
  must be dropped.
- While they wait on the core. ``CONFIG``, ``SLIP_STEP`` and ``MEM_CMD``
  read, write and fill commands are dropped 0 to 2 access cycles after their
  setup edge. At 2 cycles, ``apb_psel`` falls on the edge at which the answer
  would rise. Each operation must be carried out.
- With their answer raised. The testbench drops reads, writes of
  ``MEM_ADDR`` and ``MEM_WDATA``, and transfers that end with
  ``apb_pslverr``: an unmapped read, a write of ``ID``, an unknown command,
  and a read of tone 3,900. It also drops ``CONFIG``, ``SLIP_STEP`` and
  ``MEM_CMD`` writes whose acknowledge has arrived. A local write must not
  be made, and a core operation must be carried out.

A register and memory scoreboard holds each outcome that the rule
prescribes. Each transfer that keeps APB's rule is compared with it, bit for
bit. These transfers include the first transfer after each abandon, so the
checks cover that transfer's ``apb_pslverr``, its read data and its own
write. The checks are the following.

- ``apb_pready`` and ``apb_pslverr`` are low in every cycle after an edge at
  which ``apb_psel`` is low. No transfer completes but the kept ones.
- ``CONFIG`` and ``SLIP_STEP`` are read back. ``MEM_RDATA0`` and
  ``MEM_RDATA1`` are read after each abandoned read. After each abandoned
  write or fill, the words are read back. ``MEM_ADDR`` and ``MEM_WDATA`` are
  read after each abandoned write to them.
- A fill that the testbench abandons is then cut by a core reset.
  ``STATUS[1]`` must read set after it. It must read clear after an abandoned
  ``CONFIG`` write that follows, and so must ``cfg_lost``.
- The first kept transfer after an abandoned fill ends no sooner than 2,048
  core cycles after the fill's setup edge, so it has waited for the fill.
- Each abandon reaches its state. ``apb_pready`` is sampled when
  ``apb_psel`` falls, and a case that misses its state fails.

Kept transfers are also checked alone. They include reads and writes of
every register, back-to-back transfers with ``apb_psel`` held high, a fill
held to its end, and the ``apb_pslverr`` cases.

The testbench samples the port half a nanosecond before each rising edge of
``apb_pclk`` and drives it at the falling edge. The same run therefore holds
in RTL and in a netlist without delays. It has two runs, ``+seed=1`` and
``+seed=2``:

- ``+seed=1`` has tight spacing. Each transfer follows the one before it on
  the next edge, except where a case needs idle edges, such as before a
  write that must wait on the core.
- ``+seed=2`` draws the spacing (0 to 5 idle edges), the hold times and the
  values.

Each run ends with 48 random transfers, kept and abandoned, checked against
the scoreboard. Each run takes under half a second in Verilator and in
the simulator of the team's tool set. Three make targets run it:

- ``make check-abandon-rtl`` runs the case in the simulator and in
  Verilator, on the RTL of ``RTL_DIR`` (by default ``rtl/``).
- ``make check-abandon-netlist`` runs it in the simulator, on the gate netlist of
  ``NETLIST`` with the kit's cell models (by default the synthesized
  netlist).
- ``make check-abandon-fault`` requires the case to fail, with a
  ``MISMATCH`` line, on release 1.1's RTL (``rtl/`` with the change of
  ``eco/fdxec_apb.patch`` reversed).

On release 1.1's RTL, both runs fail at the first abandon, a read of ``ID``:

``MISMATCH [A1] apb_pready in a cycle after an edge with apb_psel low: expected 0 seen 1 (pclk 375, 3755.7 ns)``

The next read then gets the abandoned read's data
(``MISMATCH [A1] read CONFIG read data: expected 000000c3 seen 00000043``).
Since release 1.3 the RTL in ``rtl/`` carries the change, and sign-off
runs the case as its ``[[extra_bench]]`` at both grades.

2.7 Random start
----------------

Sign-off starts every register of the design at zero, and the project's
four-state runs start them unknown. ``make bench-random`` runs the main
testbench with every register and memory of the design starting from
random values instead, drawn from start seeds 1, 2 and 3, while the
testbench starts as usual and applies the power-on reset of each run. Nine
runs of section 2 are made from each seed, with the testbench's own seed
1: eq_backpressure, stall_read, reset_apb, sideband, slips, pe_hold,
saturation, memory and random. The workload and reset_core runs take 100
to 165 s each from a random start, so they are left out of continuous
integration and added with ``BENCH_RANDOM_RUNS``. A run passes only with
exit status 0, ``BENCH PASS`` as its last line and no error line, and a
run that takes more than 600 s fails.

``make bench-random-fault`` runs pe_hold from the same seeds on a copy of
the RTL whose two field unit checks read ``rst_n`` through ``disable iff``
again, as they did before the fix of row T5 (design review, section 7). It
passes only if the run from seed 1 fails with exit status 1 and every error
is one of those two checks. Seed 1 fails the access check in three fields
and seed 2 the bank check in one, each at 445 ps, the first rising edge of
``core_clk``. The start values of seed 3 meet both checks at that edge, and
its run passes. The testbench's own comparison passes in all three runs.

The results are given in the following table, measured on commit 7096370
with four runs side by side.

.. table:: Runs from random starts

   ======================  ============================  ==============================  ======
   Target                  RTL and runs                  Result                          Time
   ======================  ============================  ==============================  ======
   bench-random            ``rtl/``, nine runs           27 of 27 runs pass              102 s
   bench-random with all   ``rtl/``, eleven runs         33 of 33 runs pass              340 s
   runs
   bench-random-fault      old field unit checks,        seeds 1 and 2 fail, seed 3      7 s
                           pe_hold                       passes
   ======================  ============================  ==============================  ======

3 Figures
=========

The workload prints the figures that the limits hold. ``symbol_cycles`` is
the most core cycles from the edge at which a symbol's first tone is taken
at ``rx_`` to the edge at which its last tone is delivered at ``eq_``, over
the symbols that the source offered without a gap while ``eq_ready`` stayed
high. The dropped lead-in symbol and the symbol held for the idle window
are not counted. ``latency_cycles`` is the most cycles from a tone taken at
``rx_`` to the same tone delivered at ``eq_``. A tone is left out if, during
its flight, ``eq_ready`` was low or an APB memory command was in progress,
or if it waited in the receive buffer for a command, a slip load or a pilot
sum hand-off. The parity bubble counts.

The workload also marks two windows of 1,200 cycles for power, one inside a
burst at full load (``full_start_ns`` to ``full_end_ns``) and one between
bursts with ``eq_ready`` held low, so that the stall is held
(``idle_start_ns`` to ``idle_end_ns``). The through-bus carries the same
traffic in both.

4 Known gaps
============

Before the RTL had the settled join and the held-request rule of the
interface specification (sections 3.1 and 3.2), the reset_core run failed at
the first word after held reset 0 (``MISMATCH eq word 5447 (symbol 18, tone
0)``), and the reset_apb run read the fill's data in the first try of the
hazard window (``MISMATCH APB  read 0x020: expected a11ce021 seen
f1110020``). Both pass on the RTL of runs r06 and r08.

The following weaknesses are known.

- A mutant that holds a rotator stage's clock-gate enable high on bubbles
  changes only the power, so no sign-off run can catch it. The clock-gate
  check of section 2.4 catches it outside sign-off, whose mutant score does
  not count that check.
- The release sweep relies on the APB side raising a request on the edge
  that samples the setup phase. If that changes, the sweep's prediction is
  off by one APB cycle and the run fails rather than passes.
- The join's first-flag realignment is exercised only after resets. No case
  starts the receive and reference symbols out of step otherwise.
- ``scan_out`` is not checked by the testbench. The scan shift simulation
  covers the chains on the netlist, and the four-state reset check shows
  every ``scan_out`` known after reset on the routed netlist of runs r06 and r08,
  where each core chain ends on a flop that the core reset forces.
- Release 1.1's RTL does not handle an APB master that drops
  ``apb_psel`` before ``apb_pready``, except when the APB reset cuts the
  access; the change that the RTL carries since release 1.3 does
  (interface specification, section 4.1). The abandoned-transfer case
  (section 2.6) fails on release 1.1's RTL. Sign-off runs it at both grades
  as an extra bench, which counts for coverage and mutants (100% of lines,
  99.2% of branches, 30 of 30 and 20 of 20 mutants, run r22) but not at a
  release, and its gate-level runs take the design's own bench alone, so
  the case runs on the final netlist in the project's own check
  (``make check-abandon-netlist``, run r22).
- Sign-off starts the RTL from zeros. From a random start the reset
  synchronizer can raise ``rst_n`` on the first edge, before the port's
  reset reaches it, while every register still holds its start value. The
  checks of the SRAM field unit (``fdxec_field``) therefore wait for the
  first reset and sample ``rst_n`` with their other terms. Before that, one
  of them failed on the first edge in Verilator for some start seeds, in
  every run of the testbench and in the abandoned-transfer case.
  ``make bench-random`` covers three start seeds in the simulator of the
  team's tool set (section 2.7). Continuous integration leaves out the
  workload and reset_core runs and the testbench's second random seed. No
  make target runs Verilator from random starts, nor the
  abandoned-transfer case or a netlist from random starts, apart from the
  idle-power check's netlist run.
- The abandoned-transfer case leaves out the following.

  - The specification does not say on which edge a held-off core write
    raises its request. The case drops such writes either in their setup
    phase, right behind a completion, or far from that edge, behind a fill.
    A drop on that very edge is not tried.
  - Local transfers are answered on their setup edge, so they are dropped
    only in their setup phase.
  - ``apb_penable`` always falls with ``apb_psel``. No transfer changes its
    address, direction or data while ``apb_psel`` stays high.
  - There is no tone traffic. An abandoned type write that waits for its
    tone, and an abandoned access that meets the pipeline, are not tried.
  - An APB reset during an abandoned access is not tried. The only core
    reset cuts an abandoned fill: no abandoned write is seen in the core's
    first cycle after a reset.
  - The case does not predict ``STATUS[1]`` after a ``MEM_CMD`` that ends
    with ``apb_pslverr``. Such a command does nothing, so the bit keeps the
    flag of the last access carried to the core (interface specification,
    section 4). Nor does it predict ``CONFIG`` and ``SLIP_STEP`` after the
    core reset.
  - The case runs on RTL and on the synthesized netlist, not on the routed
    one. No mutants of the APB block were run against it.
- The stale acknowledge sweep relies on the same prediction of the crossing
  as the release sweep, and on the APB side seeing the core's reset through
  two APB flops.
- Several saturation points cannot be reached by any legal input: the echo
  estimate, the error and the pilot sum. The model's unit tests check them
  by direct calls. The RTL omits the saturation of the echo estimate and of
  the error, since neither can act.
- The model is the only reference. A second check recomputes every decision
  and pilot sum from the equalized words, but not the rest of the arithmetic.
