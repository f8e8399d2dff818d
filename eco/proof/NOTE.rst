.. ===========================================================================
.. NOTE.rst
.. The proof that the APB change keeps release 1.1's behaviour under APB's rule
.. ===========================================================================

Proof of the APB change under APB's rule
========================================

What is proved
--------------

``eco/fdxec_apb.patch`` lets the APB block survive a master that abandons a
transfer (Mactra-FDXEC receive port: interface specification, section
4.1). The proof shows that where ``psel`` keeps APB's rule, the changed
block behaves exactly as release 1.1's:

  For every sequence of inputs that meets assumptions 1 to 3 below, every
  output of the changed block (``prdata``, ``pready``, ``pslverr``,
  ``cfg_mu_e``, ``cfg_mu_w``, ``cfg_ref_delay``, ``cfg_slip_step``,
  ``mem_req``, ``mem_op``, ``mem_field``, ``mem_tone``, ``mem_wdata``) equals
  the same output of release 1.1's block at every step, with no bound.

Both blocks are driven by the same inputs, all free, both clocks included
(``fdxec_apb_miter.sv``). The assumptions:

1. Both blocks power up in the same state: each register and clock-gate
   latch of the released block has the value of its namesake in the changed
   block until the first edge of either clock. The values themselves are
   free. The changed block's own register, ``abandoned``, may power up at
   any value.
2. ``apb_rst_n`` is low at the first ``apb_pclk`` edge.
3. APB's rule for ``psel``, at ``apb_pclk`` edges: after an edge at which
   ``apb_rst_n`` and ``psel`` are high and ``psel``, ``penable`` and
   ``pready`` are not all high, ``psel`` is high at the next edge, unless
   ``apb_rst_n`` is low there. So once ``psel`` is high it stays high until
   the edge that ends the transfer, or an APB reset.

Nothing else is assumed: ``penable``, ``pwrite``, ``paddr``, ``pwdata``,
``scan_en``, ``core_rst_n``, ``mem_done`` and ``mem_rdata`` are free at every
step, and so is ``apb_rst_n`` after the first edge. The rest of APB's rule
(``penable`` low in the setup phase and high in the access phase, address,
direction and data held through the transfer) is not needed. A proof with
fewer assumptions covers every sequence that also keeps the rest of the
rule, so the statement holds a fortiori for a master that keeps all of it.
An APB reset that cuts a transfer is allowed, as the reset_apb run does.

The assumptions cannot run into a dead end: at every step some input
values meet them (``psel`` high while a transfer is open, ``apb_rst_n`` low
at the first edge; assumption 1 acts only before the first edge).

Clocks and the clock gate
-------------------------

The two clocks are free (SymbiYosys ``multiclock on``): each is an input
that may toggle at any solver step, so every interleaving of the two clocks'
edges is covered, simultaneous edges and stopped clocks included. Every
input may change at any step, not only after an ``apb_pclk`` edge. Each
register samples at its clock's rising edge the value its input had before
that edge.

``rtl/fdxec_clock_gate.sv`` instantiates the kit's ``ICGx2_ASAP7_75t_R``.
``icg_model.sv`` models it as the kit's own model gives its function: a latch
open while ``CLK`` is low holds ``ENA | SE``, and ``GCLK`` is ``CLK`` and the
latch. The gated clocks are real clocks in the proof, not enables.

Engine and run time
-------------------

ABC's PDR (``abc pdr``) proves the miter directly: the two-copy formulation
needs no invariant of ours. The model has 1,360 latches, 859 inputs and
7,998 AND gates after the clock expansion. On this machine the proof takes
20 to 26 s (PDR's own time about 25 s), one thread. sby's status is PASS,
read from the task's status file by ``make prove-apb-rule``.

Seen to fail
------------

``make prove-apb-rule-fault`` runs the same model and engine twice more, and
passes only if both fail:

- ``abandon``: assumption 3 left out (a master that abandons). PDR finds a
  counterexample in 3 to 5 s. In the traces seen, after the APB reset a
  transfer is taken at the next edge, either a read answered at once or a
  ``SLIP_STEP`` write launched to the core, and the master drops ``psel``
  at the edge after. There release 1.1 keeps ``pready`` high, or raises it
  (with ``pslverr``) on the core's acknowledge, while the changed block keeps
  it low: ``pready`` differs two ``apb_pclk`` edges after the reset.
- ``wrong``: a wrong copy of the change, made at build time by inverting one
  polarity (``abandoned`` marked while ``psel`` is high instead of low).
  PDR finds a counterexample in 3 to 9 s: a ``MEM_CMD`` write is launched
  with ``psel`` held high, the wrong copy marks it abandoned, and at the
  core's acknowledge release 1.1 raises ``pready`` while the wrong copy keeps
  it low, with ``psel`` never dropped.

``eco/proof/cex_summary.py`` prints each trace step by step in
``build/proof/abandon.cex`` and ``wrong.cex``. PDR's traces differ from run
to run, and may start from a core state that holds a stale acknowledge,
because the core side is not reset.

By hand, the proof was also seen to fail without assumption 1 (``prdata``
differs at step 0) and without assumption 2 (``pready`` up at power-up with
``psel`` low), and on a change whose answer falls on ``penable`` low instead
of ``psel`` low.

What it does not cover
----------------------

- The RTL alone, in a zero-delay model: not the netlist, not timing.
  A synchronizer's first flop samples a definite value; metastability is
  not modelled, and both blocks sample alike.
- The clock gate is our model of the cell, not the kit's model or its timing.
- Nothing before the first APB reset, and only a common power-up state of
  the two blocks. The core side needs no reset.
- The APB block alone: the top level, and so the reset synchronizer that
  drives ``apb_rst_n``, are left out (``apb_rst_n`` is free instead).
- What the changed block does when a master abandons a transfer (section
  4.1's bullets) is not proved, only that it changes nothing else.
