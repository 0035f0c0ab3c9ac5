Shared RLS pipeline
===================

Groups 0 to 6 share one fully pipelined RLS datapath, ``jc_rls_pipe``, and
group 7 keeps its own ``jc_rls_core``. The pipeline takes one slot every cycle
and has its own hardware for every step of the update, so no unit is shared
between phases and no operand multiplexer is needed. It keeps the 7-cycle slot
and the 28-cycle recursion of ``jc_rls_core``, and every state word it returns
is the one that seven ``jc_rls_core`` instances would return.

Slots
-----

Group ``g`` is built with ``SHARED_CORE = 1`` and ``PHASE_OFFSET = g``. Its phase
counter starts at ``(7 - g) mod 7``, so it runs ``g`` cycles behind group 0 and
exactly one group is in phase 6 in every cycle. The pipeline takes that group's
slot, regressor and feedback sample, which it finds from group 0's phase
(``phase0``): group ``(phase0 + 1) mod 7`` is in phase 6.

Since each group takes its four chains in turn, the 28 slots of a round belong
to the 28 chains of the seven groups, and a chain's next slot enters the
pipeline exactly 28 cycles after its last one. The state therefore needs no
chain address. Every state word goes round a loop of 28 cycles, part of it in
the update units and the rest in a delay line, and a slot reads whatever its
chain's last slot wrote.

.. list-table::
   :header-rows: 1

   * - Parameter or port of ``jc_rls``
     - Rule
   * - ``SHARED_CORE``
     - 0: the wrapper has its own ``jc_rls_core`` and ignores the three core
       inputs. 1: no core, the core inputs stand in for its outputs.
   * - ``PHASE_OFFSET``
     - 0 to 6. The phase counter resets to ``(7 - PHASE_OFFSET) mod 7``.
   * - ``slot_phase``
     - The wrapper's phase
   * - ``core_slot``, ``core_u``, ``core_y``
     - The slot, regressor and feedback sample that the wrapper's core takes
       in phase 6
   * - ``core_tail_p``, ``core_tail_taps``, ``core_tail_spectrum``
     - The core's state outputs, read in phases 6 and 0

Schedule
--------

Cycle 0 is the cycle after the slot is taken. The table gives the cycle in
which each step's logic runs. Its result is registered at the end of that
cycle.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 27 of the last slot
     - P operands (step 1), OR of the old diagonals
   * - 0
     - P·v operands loaded (30 multipliers)
   * - 0 to 2
     - Forgetting test. The length of the largest diagonal is found six bits
       at a time, then put together and compared with the bound.
   * - 1 to 4
     - P·v products, five-term sums of the six parts of ``π``
   * - 4 to 6
     - OR of the parts' magnitudes with the sums, ``nπ``, then ``π18``
       straight into the quadratic-form multipliers
   * - 7 to 10
     - Q products, their sum, ``γ`` scaled as in ``jc_rls_core``
   * - 11
     - Leading one of ``γ``, its step of eight, mantissa, seed address
   * - 12 to 16
     - Newton products and ``r``, loaded into the gain multipliers
   * - 14 to 19
     - Rounded taps into the error multipliers, the fit and ``e``
   * - 17, 18
     - Gain products and their step of eight, gain rounding
   * - 19
     - ``k`` loaded into the P update multipliers, ``e`` registered
   * - 20, 21
     - P update products and ``w``
   * - 21 to 23
     - Shifter amounts, then the two shifter stages
   * - 24 to 26
     - Source word and subtraction, forgetting (its shift ``m - 10`` decoded
       in cycle 24), limits. ``M`` is complete in cycle 27.
   * - 20 to 26
     - Tap step products and sums, shifts, then the new taps and the lag
       move on one chain in cycle 25 and the clears in the cycle 26
       register. The taps are complete in cycle 27.
   * - 23 to 27
     - Spectrum products, pair sums, forgetting and sums. ``W`` and ``C`` are
       complete in cycle 28.

The P words written in cycle 26 are rounded for the chain's next slot in cycle
27, which is that slot's cycle -1, and wait a cycle in cycle 0. The words must
be complete in cycle 27 because the wrapper reads ``p00`` and ``p11`` in phase
6, so the recursion has no cycle to spare. The gain vector reaches its 18 P
update multipliers in a cycle of its own (cycle 19), which the reciprocal pays
for by finding the leading one and the mantissa in one cycle. The tap steps
are off the recursion and take ``k`` and ``e`` a cycle later still, after
``e`` has been registered.

Multipliers
-----------

Every product has its own MULT18X18D, 92 in all: 30 for P·v, 6 for the
quadratic form, 2 for the Newton step, 6 for the gain vector, 12 for the
a-priori error, 18 for the P update, 12 for the tap steps and 6 for the
reference spectrum. ``jc_rls_pipe_mul`` registers both operands inside the
MULT18X18D, so the cycle in which an operand is formed ends at the
multiplier's input, and the product leaves the multiplier 3.05 ns into the
next cycle. Synthesis does not pack fabric registers into
the multiplier, so the module instantiates the cell, and its simulation twin is
the plain product of the operands of the last edge. ``sim/ecp5/MULT18X18D.sv``
models the cell for the four-state runs and stops on any setting it does not
model.

Sums of three or more products use ``jc_rls_add``. The P update and the
spectrum sums use ``jc_rls_pipe_add``, the same carry chain with a gate on the
second operand folded into each bit's LUT, which saves the gating LUTs in
front of the chain.

``jc_rls_pipe_pick_add`` forms ``a + (pick ? far : near) + carry_in`` on one
chain, with the choice in each bit's LUT. It takes the last place of a
shift, so a shifter in front of it needs one LUT stage less:

* ``π18`` and the gain roundings shift by the even part of the amount, and
  the chain takes the odd place with the bit below the result as its carry
  in.
* ``γ`` adds ``2q`` shifted right by 0 (a left shift of ``q``) or by one
  more place than ``q``'s right shift, decoded in cycle 8.
* The forgetting of ``M`` and of the spectrum gates the step in the first
  place of its shift by ``m - 10`` and takes the step of four on the chain.
  The spectrum's chain adds the complement of the step and a carry in.
* Each tap adds its step to its own old value or, on a lag move, to its
  neighbour's. The step of a slot that does not run and a cleared tap are
  register resets, which take no LUT.

The chain's carry in is an extra lowest bit (propagate ``!a``, generate
``a``), so the chain starts from a constant.

Control and settings
--------------------

The slot's kind, shift and forgetting flag and the two step shifts travel with
the slot in a flip-flop delay line. Where they fan out widely, they are
registered once per user a cycle ahead: every shifter has its own amount
register, and every P word, tap and spectrum sum decodes its own copy of the
kind. A P word registers its choice of source word in cycle 23, including
the comparison of the diagonals that a lag move takes the larger of, so
cycle 24 only ORs the chosen words.

Each group has its own ``lambda_shift`` and ``p_bound_log2`` port. Both are
registered with the group's slot in its phase 6 and travel with the slot, so
every step of an update uses its own group's settings: the bound in cycle 0,
``λ`` in ``γ`` in cycle 10, and ``m`` in the forgetting of ``M`` in cycle 25
and of the spectrum in cycle 26. A group's settings can change
between any two of its slots without touching the updates of other groups or
its own updates in flight. Since ``jc_rls_core`` reads ``lambda_shift`` in
several cycles of an update, group 7 matches only because the top level holds
every group's settings through a job (estimator chapter, Registers).

State storage
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Bits per chain
     - Storage
   * - ``M``, from cycle 27 back to cycle 22 of the next slot
     - 324
     - Nine block RAMs in 36-bit mode, 32 entries used, then two flip-flop
       stages to cycle 24
   * - Taps, from cycle 28 to 14 and 14 to 25
     - 192
     - Two block RAM delay lines, six block RAMs each
   * - ``W``, ``C``, from cycle 28 back to cycle 26
     - 132
     - Four block RAMs in 36-bit mode
   * - Slot controls, regressor, feedback sample, ``π18``
     - 
     - Flip-flop delay lines of 5 to 14 cycles

A 36-bit block RAM port moves one P word a cycle, which is exactly what the
loop needs, so ``M`` costs no LUT and no flip-flop outside the update units.
The taps moved from LUT RAM (96 TRELLIS_DPR16X4, 576 LUT sites) to twelve
block RAMs at 3c9d646. The short delay lines stay in flip-flops, because the image has more
flip-flops to spare than LUT sites once the seven cores are gone. The RAM
delay lines address their ring with a free-running counter that starts at zero
from configuration, because the datapath has no reset.

The seed table is one block RAM, read once per slot.

Tail state
----------

A wrapper reads ``tail_p`` in its phases 6 and 0 (cycles 27 and 28 of the slot
that ends) and the taps and spectrum in phase 0. The taps and spectrum are one
bus that all seven outputs share, since exactly one group is in phase 0 in any
cycle. The P words follow ``jc_rls_core``'s write order. The words ``p00`` to
``p02i`` are written in cycle 26 into one of three registers, chosen so that
neighbouring groups never share one (groups 0 to 6 use registers 0, 1, 2, 0, 1,
2, 1), and ``p12r``, ``p22`` and ``p12i`` into a register per group in cycle
27. A group therefore sees its old ``p22`` in phase 6 and the new one in phase
0, as with its own core.

After a reset of ``est_clk``'s domain the wrappers' boot round resets every
chain, so the pipeline needs no reset of its own.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
   * - ``lint-pipe``
     - Verilator ``-Wall`` and slang on ``jc_rls_pipe``, then a copy with a
       five-bit ``nπ``, which must fail
   * - ``est-pipe-random``
     - ``jc_rls_pipe`` against seven ``jc_rls_core`` on random slot streams
       whose inputs change every cycle, random settings per group, then a
       flipped P bit in the reference, which must fail
   * - ``est-pipe-diff``
     - The differential testbench of ``mk/pipetest.mk``: wrapper-like slot
       streams, 2,000,000 cycles, then 600,000 cycles in which settings are
       written at any time and each group takes them between its jobs, the
       same with every group taking them at once, which must fail, and three
       planted faults. A 2,000-cycle run on seed 3 must pass and the same
       run with slots from the first cycle (``warmup=0``) must fail: the
       reference cores, like group 7's, take valid slots only once their
       registered phase copies have counted, so the testbench holds every
       slot for its first seven cycles. After every INIT, HOLD and CLEAR
       slot the reference core's state is checked against the model.
   * - ``est-pipe-add``
     - ``jc_rls_pipe_add`` (41 bits) and ``jc_rls_pipe_pick_add`` (41 and
       44 bits) elaborated by Yosys and simulated with the CCU2C model
       against the plain sum, then a spoiled reference for each
   * - ``est-pipe-mul``
     - ``jc_rls_pipe_mul`` elaborated into the MULT18X18D cell and simulated
       with its model against the plain product, then the wrong edge's
       operands, which must fail

Changes that must keep the pipeline's function are checked against an earlier
commit with ``make est-pipe-lockstep PIPE_LOCKSTEP_REF=commit``, outside CI
because it needs the history. The earlier pipeline, renamed, is bound beside
the one in the tree, and every output is compared in every cycle from the
same zero power-up state, on the plans of ``est-pipe-diff``, on settings
written at any time and on the pipeline as Yosys elaborates it with its carry
cells. A reference whose tap step is one place short must fail.

Resources and timing
--------------------

``make est-pipe-ooc`` synthesizes the pipeline alone and places and routes it
out of context at 123 MHz (release runs). Run 10 of ``runs/rls-pipe.md``
(commit 57c7153, seeds 1 and 2) gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
     - Seven ``jc_rls_core`` (their share of ``runs/rls-lean.md`` run 9)
   * - LUT sites (TRELLIS_COMB)
     - 18,053
     - about 61,000
   * - Flip-flops
     - 18,253
     - about 40,900
   * - MULT18X18D
     - 92
     - 98
   * - DP16KD
     - 26
     - 7
   * - Max frequency, seeds 1 and 2
     - 125.16 and 125.60 MHz
     - 100.12 MHz (seed 1)

Seed 1 stops on the ``π18`` rounding into a quadratic-form multiplier and
seed 2 on a negated sample into a P·v multiplier, both with about 5 ns of
routing. The fifteen shifters are about 39% of the LUT sites.

With the chains of ``jc_rls_pipe_pick_add`` and the registered P source
picks, ``make est-pipe-ooc`` at de98482 packs into 14,118 LUT sites and
18,195 flip-flops and reaches 134.81 MHz on seed 1, stopped by the
reciprocal's seed address (``runs/pipe-area.md``).
