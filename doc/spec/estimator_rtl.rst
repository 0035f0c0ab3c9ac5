Estimator RTL
=============

Each group's ``jc_rls`` runs the RLS recursion of the estimator chapter for its
four chains on fourteen MULT18X18D, one update slot every 7 cycles of
``est_clk``, chains in turn. In the image only group 7 does so, and groups 0 to
6 hand their slots to the shared pipeline of the next chapter, which returns
the same state. It is built from seven modules:

* ``jc_rls`` sequences jobs, fetches configuration rows and samples, forms the
  regressor, applies the skip rule, tracks lag, hold and corrections, and
  sends the records.
* ``jc_rls_core`` is the datapath. It holds every chain's RLS state and
  passes one chain through the update units in every slot.
* ``jc_rls_recip`` normalizes the denominator, reads the seed table and forms
  the two Newton steps around a shared multiplier.
* ``jc_rls_shift`` is the bidirectional rounding shifter of the P and tap
  steps. The core has three of them.
* ``jc_rls_add`` is a two-input adder or subtractor on a hand-placed carry
  chain, for the sums of three or more terms.
* ``jc_rls_round`` and ``jc_rls_pick_add``, in the core's file, are carry
  chains whose LUTs also pick between two words: the rounding increment of
  the gains and ``π18``, and the P forgetting adder.

``jc_rls_pkg`` holds the core's types and the rounding steps at the widths of
their values.

Slots and rounds
----------------

A free-running phase counter from 0 to 6 and a chain counter set the cadence.
The core takes a slot in phase 6, and that slot's update starts in the next
phase 0. Four slots, chains 0 to 3, make a round of 28 cycles, which is one
recursion period of every chain.

A slot has a kind, and every kind passes the chain's state through the same
units:

.. list-table::
   :header-rows: 1

   * - Kind
     - Effect on the chain's state
   * - ``SLOT_HOLD``
     - None. Skipped updates, frozen and missing windows and idle time
   * - ``SLOT_RUN``
     - One update, steps 1 to 15 of the estimator chapter
   * - ``SLOT_INIT``
     - The reset state
   * - ``SLOT_RENORM``
     - Every word of ``M`` shifted for the block exponent
   * - ``SLOT_LAG_UP``, ``SLOT_LAG_DN``
     - The taps and ``P`` moved for a lag move of +1 or -1
   * - ``SLOT_CLEAR``
     - ``W`` and ``C`` cleared for a restart after a change of load, the
       rest held

Since the state never leaves the core, a job is a sequence of rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Slots
     - Purpose
   * - Reset
     - ``SLOT_INIT`` for chains that acquire or re-acquire,
       ``SLOT_LAG_UP`` or ``SLOT_LAG_DN`` for a chain whose pending move is
       made, else hold
     - Fetches sample -2 of the regressor
   * - Measure
     - ``SLOT_CLEAR`` for a chain that restarts after a change of load,
       else hold
     - Largest diagonal and renormalization shift of every chain
   * - Renormalize
     - ``SLOT_RENORM`` for updated chains
     - Fetches sample -1
   * - 512 update rounds
     - ``SLOT_RUN`` where the regressor is inside the window, else hold
     - ``job_done`` at the end of the last one
   * - Settle
     - hold
     - Updated chains offered to the extraction queue, largest diagonals
       for the records. Repeats until every updated chain is queued

The job ends in phase 3 of the round after the settle round, where its
flags, event and settings are copied for its results and records, and
``job_ready`` rises. The extraction results, the lag
decisions they make and the four records of the finished job then run beside
the next job, whose reset round makes the moves that they decide.

A job takes 516 rounds plus the configuration rows and the alignment to
chain 0, which take one or two rounds. In ``est-jobseq``'s burst run (commit
472ece8, ``runs/jobseq-rtl.md``), whose rows come 3 to 6 cycles after their
request, jobs are accepted 14,476 cycles (517 rounds, 157.1 µs) apart, and
14,504 cycles (157.4 µs) when the rows end past the first period of a round.
The last record of a job comes 457 to 613 cycles after the next job's
accept. The extraction and the records add no rounds to a job.

One power-up round of ``SLOT_INIT`` runs after reset.

Sample fetch and regressor
--------------------------

The buffer read for a slot is made in phase 3, so the data is back in phase 5
and is registered for the slot in phase 6. Only chains whose window updates are
read. The feedback address is ``{half, n >> 1}`` and the reference address is
``{half, j >> 1}`` with ``j = n - L + 1``. A read outside ``0 <= j <= 511``
keeps the feedback row address, so no read leaves the chain's own half.

Each chain keeps ``x(j-1)`` and ``x(j-2)`` of its last two reads. A slot runs
when ``0 <= n - L - 1 <= 509``, which is the estimator chapter's skip rule.
The reset and renormalization rounds read as samples -2 and -1, so both
history samples are in place before the first update at every lag, negative
lags included.

Multiplier lanes
----------------

Every product is issued from two registered operands and registered at the end
of the same cycle, with the MULT18X18D used combinationally between fabric
registers. This takes one cycle where the estimator chapter's reference
schedule assumes two, and the freed cycles pay for single-cycle sums and
registered roundings. The table gives the step of each lane in each phase.
Lanes 11 to 13 of phases 1 and 6 are free, so 92 of 98 slots are used.

Operands that are formed in their own load cycle (the gains, ``π18``, the
Newton terms and the seed read) bypass the phase multiplexer, whose output is
kept as a net so that synthesis leaves them at the end. ``π18``, the latest,
takes the last 2:1 multiplexer of lanes 6 to 11. Every lane decodes its own
registered copy of the phase, binary for the phase multiplexer and one-hot
for the late operands, and a lane and phase that the table leaves free loads
zero, because its product is never read. The shifters, the P update, the
rings and the other units decode their own copies as well, and the core's
``phase`` input feeds only these copies.

The gains go to lanes far apart along the multiplier row, so each group of
lanes rounds its own copy: ``k0`` and ``k1`` for lanes 0 to 5 and ``k_reg``,
``k0`` and ``k2`` for lanes 6 to 9, and ``k1`` for lanes 10 to 13, eight
roundings in all. Each takes the step of four or eight of its shift by
``eg + 1`` as the product leaves the multiplier and the rest with the rounding
in the next cycle. Every copy of a phase, a shift or a gain is a kept register in its own
generate block, because synthesis merges equal registers otherwise, and does
so for the elements of one array even when they are marked.

The gain and ``π18`` roundings end with a shift by one and the increment of
``(t + 1) >> 1``. ``jc_rls_round`` forms both on one chain of CCU2C cells,
with the shift step picked in each cell's LUT from the step bit and its
complement (two kept registers), as in the shifters. The ``π18`` rounding
takes its coarse step before the fine one, which leaves the first stage 22
bits wide. Lanes 0, 1, 4 and 5 keep the ``k0`` parts of phase 4 for the
products of group 1, and lanes 12 and 13 keep the reciprocal of phase 2 for
``k2``, so only ``k1`` and ``k2`` have registers in ``k_reg``. The gains of a
slot that does not run are not cleared, because its P products are never
read. The real part of the lag-one sum is formed on lanes 12 and 13, like the
power, so that one pair sum serves both.

.. list-table::
   :header-rows: 1

   * - Phase
     - Lanes 0-5
     - Lanes 6-9
     - Lanes 10-11
     - Lanes 12-13
   * - 0
     - PU group 2
     - Q
     - Q
     - W
   * - 1
     - PV row 0
     - PV row 0
     - N2 on lane 10
     -
   * - 2
     - PV row 1
     - PV row 1
     - S (lag-one sum)
     - S (lag-one sum)
   * - 3
     - PV row 2
     - PV row 2
     - K (k0, k1)
     - K (k0, k1)
   * - 4
     - E
     - E
     - E
     - K (k2)
   * - 5
     - PU group 0
     - T (taps 0)
     - T (tap 1)
     - T (tap 1)
   * - 6
     - PU group 1
     - T (tap 2)
     - N1 on lane 10
     -

The names are those of the estimator chapter's schedule: PV is step 2, Q
step 4, N1 and N2 steps 8 and 9, K step 10, E step 11, T step 12, PU step 13,
and S and W the two sums of step 15. PV uses the same P word role on a lane
for all three rows, and puts signs and conjugates on the sample operand, so
its operand multiplexers stay small.

Update timeline
---------------

Cycles count from the first cycle of the update. The step finishes in the
cycle given, and its result is registered at the end of it.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 0, 1
     - Forgetting test on the old diagonals: the mask of bits from the bound
       up in cycle 0, the flag in cycle 1
   * - 1 to 3
     - PV rows 0 to 2 (10 products each)
   * - 2 to 4
     - Five-product sums of the six parts of ``π``: two pair chains, a
       carry-save layer and one chain
   * - 5
     - ``nπ``, with the magnitudes of rows 0 and 1 ORed as they arrive
   * - 6
     - ``π18``, loaded straight into the Q operands
   * - 7, 8
     - Q products, the sum of four of them
   * - 9
     - The last pair added, ``q`` shifted by ``A_raw - 17``
   * - 10
     - ``γ`` summed, its leading one, its step of eight, the ``2^(A-1)``
       floor and ``eg``
   * - 11
     - Mantissa ``g``, which addresses the seed table directly
   * - 13 to 16
     - N1, ``d``, N2, ``r``
   * - 17, 18
     - K products, shifted by four or eight on the way out of the multiplier, rounded
       into the PU and T operands
   * - 19 to 21
     - PU products of groups 0 to 2
   * - 20 to 22
     - ``w`` sums, into the shifters' value registers
   * - 21 to 26
     - Two-cycle shifts of the P steps (starting in cycles 21 to 23) and of
       the tap steps (24 and 25), each amount decoded a cycle ahead
   * - 22 to 27
     - Source words, subtraction, forgetting, then limits and the write of
       ``M``, one cycle each, group ``g`` starting in cycle ``22 + g``
   * - 26 to 28
     - P operands of the next update
   * - 11 to 14
     - E products, their first five terms, the sixth, ``e``
   * - 19 to 21
     - T products and sums
   * - 26, 27
     - The new taps
   * - 2 to 5 and 7 to 9
     - S products, their pairwise sums, the forgetting of the old ``C`` and
       ``W`` (cycles 3, 4 and 8) and the new ``C`` and ``W`` (4, 5 and 9)

The core forms ``γ`` scaled by ``2^-(A-17)``, in cycle 10 in front of its
leading one, as
``2^17 - 2^(17-m) + (q >> (A_raw - 17))`` with ``A_raw = 38 - nπ - E``. The
low ``A - 17`` bits of ``2^A - 2^(A-m)`` are zero and the floor ``2^(A-1)`` is
a multiple of ``2^(A-17)``, so the truncated mantissa ``g`` and ``eg`` of step
6 come out the same, and the ``A > 40`` limit of step 5 folds into the one
shift of ``q``. The scaled ``γ`` then has its floor at ``2^16`` and its leading
one in bits 16 to 27 for every legal state, and ``eg`` is the lead less 17. A
lead in bits 24 to 27 shifts ``γ`` right by eight as it is registered, so
``g`` needs a right shift by 0 to 7 only. ``A_raw`` is at least 16, where the
scaling is a doubling. This is also the case that step 6 would read as a
negative shift (``A = 16`` and ``p = 15``), and the doubling gives the
``γ`` shifted left by one that keeps ``g`` in Q1.16. The test ``est-gamma``
compares the scaled form, with the RTL's lead and step of eight, with steps 5
and 6 as written.

The P operands of the next update are ready in cycles 27 to 29 for groups 0
to 2 and are first loaded in cycles 28, 28 and 29, so the recursion has one
cycle in hand for group 0 and none for groups 1 and 2. The taps are complete
in cycle 27 and are next read in cycle 38. A chain's whole state can be read
in phase 0 after its update (``M`` from ring position 0, the taps and sums
from position 0 of theirs), which is where the sequencer measures the
diagonal and the testbench compares the state.

State storage
-------------

The state of the four chains lives in registers that move with the slots, so
that no datapath register needs a chain address:

* ``M`` is a ring of four positions. The update writes position 0, P·v reads
  it, and positions 1 to 3 delay each word to its update unit 21 cycles later.
  The nine words are in three groups (``M00, M01``, ``M02, M11``,
  ``M12, M22``), and each group moves on in the phase in which the next chain
  overwrites it in position 0 (phases 4, 5 and 6).
* The taps, ``W`` and ``C`` are rings of four positions that move in phase 6.
  Three tap words are updated in place in position 3, and the other three are
  formed as the set moves on to position 0. Every slot passes its taps
  through the tap adders, and a lag move picks the moved words as their
  inputs.
  ``C`` is updated in position 0 (the real part in cycle 4, the imaginary part
  in cycle 5) and ``W`` in position 1 (cycle 9). One forgetting adder takes
  each old value a cycle ahead (cycles 3, 4 and 8) and one adder adds the new
  pair sum.
* ``E``, ``L`` and the counters of lag tracking and hold are per-chain
  registers in ``jc_rls``, described below.

``M`` cannot live in the group's one EBR. An update reads and writes nine
36-bit words in 7 cycles, which is 46 bits a cycle each way, and a 512x36 EBR
has one 36-bit port each way. The EBR holds the reciprocal seed table
(1024 x 16, generated by ``scripts/gen_rls_seed.py`` from the seed formula).

Sequencer
---------

``jc_rls`` handles one chain at a time wherever the four chains need the same
work, so one set of adders and compares serves them all.

* A chain's acquisition is decided in the cycle after its configuration row
  arrives. In the row's cycle the row's enable and base lag are registered and
  the chain's lag, peak, counters, hold and pending move of the job's parity
  are copied, so the decision reads registers only. The peak is compared with
  the lag after that move. The decided lags, which include the move, and the
  exponents of reset and moved chains are written in ``S_DECIDE`` for all
  four chains, as the ``lag`` port and the slot's exponent must not change
  earlier. The reset round's priming read therefore uses the moved lag, and
  the measure round takes the stepped exponent. The exponent that a move or a
  restart sets, ``min(E + 9, 7)`` or ``max(E, 3)``, is formed from the
  chain's exponent when its row is decided, the pending move choosing between
  the two, and kept in a register of the chain until ``S_DECIDE``. No
  exponent changes in between.
* A chain's change of load is decided from registers as well. The distance
  ``|Δrho1_re| + |Δrho1_im|`` between the job's lag-one parts and the chain's
  kept ones is formed for the chain of the next row in two registered steps,
  the two differences and then the sum and its limit. Rows are at least two
  cycles apart and the first comes at least two cycles after the accept, so
  the distance is ready at the row. At the row the restart and the start of
  a confirmation are registered without the reset term, which is applied
  from ``do_reset`` wherever they are used. The kept parts and the steady
  and confirmation counts are written in the cycle after the row, and no
  result starts in that cycle. A restart never meets a move, because the
  windows from the change to the restart are held and count no move.
* The hold that a reset, a move or a change of load sets is written in the
  same cycle, from registers: ``hold_windows`` for a reset or a move, at
  least 9 at the start of a confirmation, with a move
  ``max(hold_windows, 9)``, and 63 at a restart. One chain is written at a
  time, so all four share one write value. A chain whose result of the
  finished job is still out at its row takes these after that result
  instead, as the rules below give. Until the job's handoff that result is
  the only reader of a chain's hold, and the settings do not change within a
  job, so the cycle of the write does not show in the records.
* A chain's lag move and hold are decided in the cycle after its extraction
  result is taken from the result register, and its correction is formed in
  the cycle after that from the finished job's target and the new estimate,
  addressed by a chain register of its own. A row's acknowledgement has
  priority, so a result that meets one waits a cycle in the register, and a
  row and a result are never decided in the same cycle. A row decided before
  the result of its chain reads no register that the result writes, except
  the hold and the chain's waiting flag, which it reads directly. Two results
  of a group are at least 75 cycles apart, so one register is enough, and the
  simulation checks that no result finds it full.
* Every per-chain register takes one shared write value and adds only its
  own enable.

A decided move is pending until the next job of the deciding job's parity
makes it in its reset round, and flags that job's record ``lag_moved``. Each
chain has one pending move per parity, because job k's result can come before
or after job k + 1's decision. The rules that keep the records independent of
that order are these:

* A reset clears both pending moves and the move counters. A reset or a move
  loads the hold counter in the cycle after the row, from the registered
  decisions, so the decision itself does not reach the counter's enable. One decided while
  the chain's result of the finished job is still out marks the chain, and
  that result then counts no move, uses the hold before the reset or move
  for its correction and ``held`` flag, and loads ``hold_windows`` after it.
* A change of load decided while the chain's result is still out keeps its
  floor of 9 or 63 in a register of the chain. That result counts a move as
  usual, uses its own hold for its correction and ``held`` flag, and then
  raises the hold to the floor, after ``hold_windows`` when a move was
  deferred as well.
* A chain's mixed flag is a register of its own, written with its load
  counts in the cycle after its row. A row decided before the result of the
  finished job would already show the next job's flag, so the flags are
  copied at the handoff, and a result reads that copy to hold the correction
  of a mixed chain. A mixed chain's restart takes the same registers and
  paths as a confirmed one.
* A result whose chain's hold counter was above zero when the result was
  taken counts no move and clears the counter. The test reads a flag
  registered with the result's chain, not the counter itself.
* A result whose job was fitted while a move was due counts no move and
  clears the counter. The finished job's flag for this is the pending move of
  the other parity at the handoff, when every result of the job before is in.
* A move that would take the lag beyond ±96 counts as none. The base lag and
  a re-acquisition's peak are limited to ±96 as well.
* The ``held`` flag of a chain that did not update is the hold counter at the
  handoff, and that of an updated chain the counter before its result.

The estimator settings are read for each chain when its row or result is
handled. A group's settings hold from the job's acceptance to the next job
(estimator chapter, Registers). The finished job's ``move_threshold`` and
``move_windows`` are copied at the handoff for its results, and a deferred
reset or move loads the running job's ``hold_windows``, which decided it.

.. list-table::
   :header-rows: 1

   * - Values
     - Storage
     - Read for
   * - Lag, exponent, exponent after a move or restart, far and move
       counters, hold, pending moves, running job's flags
     - Registers
     - The chain in turn and the chain in work
   * - Kept lag-one parts, steady and confirmation counts
     - LUT RAM, 4 x 24 bits, not reset. A chain's counts read as zero until
       it has kept a window
     - The chain of the next row
   * - Deferred hold floor
     - Registers, 2 bits a chain
     - The chain's result
   * - Finished job's flags, event, carrier and move settings
     - Registers, copied at the handoff
     - The results and the records
   * - Targets
     - Job RAM (bits 47:3) and LUT RAM (8 x 3 bits), a bank for each job
       parity
     - The result's chain, read while the result waits
   * - Estimates
     - LUT RAM, 4 x 48 bits
     - The chain in work and the record
   * - Corrections
     - Block RAM (bits 47:12) and LUT RAM (4 x 12 bits)
     - The record
   * - Exponent, lag and skip count of the record
     - Job RAM, a bank for each job parity, written for every chain in every
       update round
     - The record
   * - Largest diagonal of the record
     - Job RAM, a bank for each job parity, written for every chain in every
       settle round
     - The record
   * - ``x(j-1)``, ``x(j-2)``
     - Ring of four that turns in every phase 6
     - The chain in turn, at the head
   * - Skip count
     - Ring of four that turns in the reset and update slots
     - The chain in turn
   * - Renormalization shift
     - Line of three, shifted in phase 6
     - The slot three periods after the measure

The job RAM is 8 x 108 bits in three DP16KD, with the targets, the record
fields and the diagonals each in their own 9-bit lanes. They are written in
``S_CONFIG``, ``S_RUN`` and ``S_SETTLE`` only, so one write port with lane
enables serves all three. Its write is registered once more, because some of
the wrappers' block RAM sites lie far from them (floorplan chapter). The last
write before a read, a diagonal written in the cycle before the handoff, lands
before the first record is read. Block RAM reads are registered, so the
record's entries are read a cycle ahead, at the record index and finished
job's parity that the next cycle will have. The target is read while the
result waits and registered once more, which keeps the block RAM's output
delay off the correction's carry chain. Every write goes to the running job's
bank, and no result waits while the records are out, so no read meets a write
of its own entry.

The estimates and corrections are cleared in the power-up round, one chain a
slot. The history ring holds while ``est_rst_n`` is low, because a group with
``PHASE_OFFSET`` 1 sits in phase 6 during the reset while its chain counter
does not move.

The diagonal measure uses one comparator. ``p00`` and ``p11`` are taken in
phase 6 and ``p22`` in phase 0, and the larger value is kept in phases 0 and 1.
The top one is found within each group of four bits in phase 2 and across the
groups in phase 3, and the renormalization shift is clamped in phase 5 and
written in phase 6. The measure takes the exponent that the core took with the
slot. Only the measures of the measure and snapshot rounds are used, and no
exponent changes between their slots and their measures.

Update units
------------

Lanes 0 and 1 form the real-type ``w`` of ``M00``, ``M02r`` and ``M12r``,
lanes 2 and 3 those of ``M01r``, ``M11`` and ``M22``, and lanes 4 and 5 the
imaginary-type ``w`` of ``M01i``, ``M02i`` and ``M12i``. A unit handles one
word every cycle for three cycles, so three shifters, three add-or-subtract
chains and three forgetting adders serve the nine words. The chain gives the
difference in an update, the shifted word in a renormalization and the source
word in any other slot. The source word is formed and registered a cycle
ahead of the chain, from the shifters' read of position 3 a cycle earlier,
since the group has not moved on by then. A shifted word that the slot does
not add (a P step unless the slot runs or renormalizes, a tap step unless it
runs) is cleared as it is registered. The chain then starts from registers
with no gate, and the forgetting adder behind it from a registered flag and
a registered decode of ``m - 10``. The last step of the forgetting shift is
picked in the forgetting adder's own LUTs, each giving ``A ^ (C ? B : D)``,
whose low quarter ``A`` is the generate term of a sum.

A shift takes two cycles. Both directions are one floor shift to the right by
``o = -amount - 1`` followed by ``(t + 1) >> 1``, which for a left shift only
drops the extra zero bit. The value is placed 40 bits up, so the shift
``o + 40`` is never negative. The first stage shifts right by its whole bytes
and the second by the rest. A left shift overflows when a bit that differs
from the sign would land above bit 37 of the result, which is two shallow
all-equal tests, one in each stage, rather than a leading-sign count. Left
shifts by 37 or more give zero or the clamp, as a shift by 37 does, and are
taken as one. The last step of the second stage, the clamp and the rounding
carry share the LUTs of one carry chain, because the clamp only sets both
selects of that step to the clamp's bit. The shifters start
the P steps in phases 0 to 2 and the six tap steps in phases 3 and 4, and
three tap adders take taps 0 and 1r in cycle 26 and the others in cycle 27.
In a renormalization slot the shifters take the old words instead of ``w``.
Each value is picked into a register in the cycle before its shift, and each
shifter's amount two cycles before, so the first stage starts from
registers. The amount is decoded into the byte count and the rest in the
cycle before. Every slot passes its taps through the three tap adders. A lag
move picks the moved words into the adders' input registers a cycle ahead,
and a slot that does not run adds a cleared step, so no multiplexer follows
the adders.

Yosys merges a sum of three or more terms into a carry-save tree of full
adders in LUTs, which takes about twice the cells of two-input carry chains.
The pi, fit, quadratic-form, spectrum and P-update sums are therefore built
from ``jc_rls_add``, whose chain of CCU2C cells uses the table that Yosys uses
for ``$alu``. The E products sit on the lanes of the pi adders (real terms on
lanes 0 to 4 and 10, imaginary on 5 to 9 and 11), so the fit takes only one
more chain per part. The two pair sums of a part meet its fifth term in a
carry-save layer written out in LUTs (the sum and majority of three bits)
and one more chain, so that no cycle holds three chains in a row. The
testbenches simulate the plain sum, and the
``est-add`` test checks the chain, elaborated as for the four-state top-level
run, against it.

The tap step's real part and the imaginary-type ``w`` are formed as a
difference of two products rather than with a negated operand, because ``e``
and ``k`` can saturate at ``-2^17``, whose negation does not fit 18 bits.

A lag move reads its source words from ring position 3, where every group of
the chain stays until cycle 25, later than any source word is formed. Units 1
and 2 take the moved word through the same read as the old word in cycles 20
to 22 (group 2 from position 2 in cycle 20), so their source word is the old
word, zero or the reset value. The larger of two diagonals, which a move
takes for ``M00`` or ``M22``, is either the unit's old word or ``M11``. Both
compares are made in cycle 20, and only the choice of ``M11`` is registered.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Rule
   * - ``job``, ``job_valid``, ``job_ready``
     - in, in, out
     - ``job_ready`` is high while no job runs. It rises after the running
       job's settle round once its updated chains are queued and the records
       of the job before are taken. A job is taken in a cycle with both high.
   * - ``job_done``
     - out
     - One cycle, after the last buffer read of the job
   * - ``rd_en``, ``rd_chain``, ``rd_ref_addr``, ``rd_fb_addr``
     - out
     - One read per slot of an updated chain, in phase 3
   * - ``rd_ref``, ``rd_fb``
     - in
     - Taken exactly two cycles after ``rd_en``
   * - ``lag``
     - out
     - ``L`` of each chain, its base lag until it acquires
   * - ``cfg_req``, ``cfg_chain``
     - out
     - One-cycle request for chain ``4·GROUP + i``, one outstanding
   * - ``cfg_ack``, ``cfg_row``
     - in
     - One cycle, ``cfg_row`` valid with it
   * - ``ext_req_valid``, ``ext_req``, ``ext_req_chain``, ``ext_req_ack``
     - out, out, out, in
     - Offer of an updated chain in phases 6 and 0 around its settle-round
       slot, taken in phase 0 and acknowledged in phase 1. An offer that is
       not acknowledged is made again in the repeated settle round.
   * - ``ext_res_valid``, ``ext_res``, ``ext_res_chain``
     - in
     - One cycle for each result, for a chain of the finished job
   * - ``rec``, ``rec_valid``, ``rec_ready``
     - out, out, in
     - Four records per job, chains in order, after the job's last result
       and while the next job runs. ``rec_valid`` is high until the record
       is taken, and the record is on ``rec`` in the cycle after it is
       taken. ``rec`` is zero in every other cycle (partition chapter, Record
       path).
   * - ``cfg``
     - in
     - ``est_cfg_t``, quasi-static
   * - ``stat``
     - out
     - ``est_stat_t``, below

.. list-table::
   :header-rows: 1

   * - ``est_stat_t`` field
     - Kind
     - Meaning
   * - ``busy``
     - level
     - A job is in progress
   * - ``acquired[3:0]``
     - level
     - The chain has acquired since reset
   * - ``job_end``
     - pulse
     - The last record of a job was taken
   * - ``reacq``
     - pulse
     - A chain was reset in this job's reset round
   * - ``lag_move``
     - pulse
     - A chain's lag moved in this job's reset round
   * - ``rec_wait``
     - level
     - A record waits for ``rec_ready``

Every pulse is at most one cycle in a job.

``lambda_shift`` is used within its range of 10 to 16. A setting outside it
acts as the nearest limit.

Tests
-----

The CI tests of the unit are in ``mk/est.mk``:

.. list-table::
   :header-rows: 1

   * - Test
     - What it runs
   * - ``lint-est``
     - Verilator lint of ``jc_rls`` with ``-Wall``
   * - ``est-seed-table``
     - The seed table regenerated and compared with the committed one
   * - ``est-shift``
     - ``jc_rls_shift`` against the model's ``scale_shift`` with the 38-bit
       clamp, 400 values at every amount from -128 to 60, then against an
       unclamped reference, which must fail
   * - ``est-gamma``
     - The scaled denominator against steps 5 and 6, 300,000 random cases
       that reach every ``eg`` from -1 to 10, then a variant with the shift
       of ``q`` limited one short and one with the lead ended at 10, which
       must fail
   * - ``est-add``
     - ``jc_rls_add`` elaborated by Yosys and simulated with the CCU2C model
       in Icarus against the plain sum, 40,072 sums, then against a spoiled
       reference, which must fail
   * - ``est-smoke``
     - ``jc_rls`` with a ``jc_extract`` and queue of its own
       (``sim/est/tb_rls_top.sv``) in Verilator against the model's ``rls_reset``, ``rls_renormalize``,
       ``rls_update``, ``rls_shift_lag`` and ``extract``
   * - ``est-jobseq``, ``est-lag-limit``
     - The same group's records against ``GroupEstimator`` with jobs back to
       back, after idle gaps and at every offset over the last job's
       extraction, restarts after a change of load, and chains held at the
       lag limit
   * - ``est-load-bad``
     - ``est-jobseq``'s load plan after gaps on a copy of ``jc_rls`` whose
       restarting chains keep ``W`` and ``C``, which must fail at chain 0's
       record of its restart
   * - ``est-mixed-bad``
     - The same plan on a copy that releases every result of a mixed chain,
       which must fail at chain 1's record of job 45
   * - ``est-extract-queue``, ``est-extract-queue-rounds``
     - Eight groups' settle-round offers through the request queue and the
       shared unit against ``extract()`` (in ``mk/extracttest.mk``)

``make shift-equiv`` (``mk/shiftequiv.mk``) runs outside CI, because it
reads the reference from the history. It proves with SymbiYosys that
``jc_rls_shift`` gives the same result as at commit ``SHIFT_REF`` (d5cf7c6 by
default) for every amount and value sequence, once with the carry cells and
once with the plain sum that Verilator takes, and a copy with one wrong LUT
entry in the carry cells must fail.

``make core-lockstep`` (``mk/corelock.mk``) also runs outside CI. It takes
``jc_rls_core`` and the units under it from commit ``CORE_LOCKSTEP_REF``
(554de45 by default), runs the two cores side by side on random slots and
settings for five runs of 200,000 cycles (more lag moves, forgetting never
stopped, any exponent), and compares every output in every cycle. A
reference that writes the smaller diagonal on a lag move must fail. It first
proves that the carry cells of ``jc_rls_round`` (widths 19 and 22) and
``jc_rls_pick_add`` (width 41) equal the plain sums that Verilator takes,
and a copy with one wrong table entry in each must fail.

The smoke test drives four jobs of four chains with the model's OFDM window
source at lags 1, 20, 0 and -3, including a frozen and a missing window. It
applies every slot the RTL takes to the model's state of that chain and
compares the chain's nine P words, six tap words and three reference sums in
the phase 0 after the slot's update. It also checks every record's flags, lag,
skip count, block exponent and largest diagonal, and the gain, phase and delay
against the model's extraction of the chain's state after its last update.
The fitted fractions of these delays stay within the move threshold, so job 1
forces a move up and a move down into the sequencer's pending moves, which
job 3's reset round makes with its exponent step and hold. The expected
``lag_moved`` and ``held`` flags and lags follow the tracker's rules on the
model's fraction, with each move made two jobs after the one that decided it
and no move counted while held. The smoke test offers each job only after the
records of the one before, so it does not overlap jobs, which
``est-jobseq`` does. A second run uses ``lambda_shift`` 10, a P bound that stops
forgetting and re-acquisition after one far peak. A third run corrupts one
model tap and a fourth one expected phase, and both must fail.

At commit 0189893 the two runs compared 8,305 slots each, with 7,058 and
7,054 updates bit-exact, and forgetting stopped in 418 updates of the second.
Twelve-job runs of both settings at traffic seeds 11, 12 and 13 compared
139,200 updates, all bit-exact. With the job sequence of the move before
window k + 2, at commit 257f014, the two runs compared 8,583 and 8,584 slots
with the same 7,058 and 7,054 updates bit-exact, and the twelve-job runs
139,195 updates, all bit-exact (``runs/jobseq-rtl.md``).

``est-jobseq`` and ``est-lag-limit`` run the same group against the model's
``GroupEstimator`` (``sim/est/tb_jobseq.cpp``), which is given each job's
windows, settings and rows, and compare every field of every record. The
jobs are offered after an idle gap of about 1,500 cycles, back to back (the
next job is raised in the cycle after the last accept), or one cycle later on
each job over every offset from 300 cycles before the first record of a job
to 50 cycles after its last. The settings follow the next job's only while
``job_ready`` is high, as ``jc_top``'s copy does, and every job has its own
targets. The plans are these:

- Chain 0 fits 0.85 sample from its lag, and the move threshold drops from
  1000 to 614 in job 4, so jobs 4 and 5 fit beyond it and job 5 decides a
  move, while its peak is far in jobs 4 to 6 and job 6 re-acquires (review
  row L2).
- Chain 1 has a hold of two windows that ends on job 1's update, and job 2
  is frozen and must not be held (L3). It fits 0.85 sample below its lag, so
  job 7 moves it down. From job 7 its delay is 0.8 sample below the new lag.
  The move's record must show the exponent step, its records must be held
  for job 7's ``hold_windows`` while they fit beyond the threshold, and it
  must not move again. Back to back, the move must be decided while the
  chain's result of job 6 is still out (G1).
- Chain 2 re-acquires in job 5, whose settings raise ``hold_windows`` from
  2 to 5, and its records of jobs 5 to 9 must be held (L5).
- Chain 3 changes between updated, frozen and missing windows, and the sweep
  alternates ``hold_windows`` and the move threshold, so a row decided with
  the modes or settings of another job shows (L4).
- In ``est-lag-limit`` chains 0 and 1 sit at lags 96 and -96 with their
  delays 0.8 sample beyond and then peaks of 100 and -100, chain 2 has a base
  lag of 110 and frozen windows before it acquires at 96, and chain 3
  re-acquires from 96 at a peak of -120. No record may carry a lag beyond
  ±96 (L6).
- In the load plan of ``est-jobseq`` (72 jobs, after gaps and back to back)
  each job carries lag-one parts that scatter by up to 4 on a steady load.
  Chain 0 changes load in job 40 and restarts in job 48, where its exponent
  rises from -8 to 3. Chain 1 makes a lag move in job 36, the job of its
  change, and returns to its load in job 38, which marks it mixed. Its
  records are held from job 36, for 9 windows by the confirmation and then
  because its fit lies 0.15 sample off the lag, and it restarts in job 70.
  Chain 2 re-acquires during its confirmation and restarts nothing. From
  job 53 its load changes every job or two, so it is mixed, and its fit 0.05
  sample off the lag is released. Chain 3 is frozen in every fifth job and
  missing in job 55, so its confirmation counts over them and it restarts in
  job 59. Back to back, 255 load decisions are made while the chain's result
  of the job before is out (24aff0f).

Each run also checks that its scenario shows in the model's records, so a
plan that stops reaching its case fails. A run with one expected
``lag_moved`` flag inverted, one that expects another hold, one that expects
chain 0's restart a job later and one with the limit one short must fail.

``make est-lockstep`` runs the seven plans of ``est-jobseq`` and
``est-lag-limit`` with the ``jc_rls`` of an earlier commit
(``EST_LOCKSTEP_REF``, 24aff0f by default, the first with the mixed flag)
bound beside the one in the tree
(``sim/est/jc_rls_lockstep.sv``). Both start from zero power-up values, and
every output port is compared in every cycle, in reset too. A reference whose
restart exponent is 4 must stop at the load plan's restart. The target is
outside CI, because a checkout may have no history.

``est-extract-queue`` drives ``jc_extract_queue`` and ``jc_extract`` as
``jc_top`` joins them (``sim/est/tb_extract_queue_top.sv``) from eight
emulated groups. Each group keeps ``jc_rls``'s slot cadence at its phase
offset (0 to 6 for groups 0 to 6, 0 for group 7), raises an updated chain's
offer in phases 6 and 0 with the request valid only in phase 0, and repeats
its settle round, holding every slot, until every updated chain is
acknowledged. The states come from the model's edge, traced and random
extraction cases, and every result must equal ``extract()``, reach the group
that offered it with its chain, and come within 6,208 cycles of the group's
updates. The runs are these:

- Groups 0 and 1 with settle rounds 170 cycles apart, while the unit works
  on group 0's chains. No round may repeat.
- Five pairs of groups, groups 0 and 7 among them, at every offset from 0 to
  400 cycles. No round may repeat where the rounds cannot meet (63 cycles or
  more apart).
- All eight groups in one round, six times, with four or fewer chains each.

A run with one expected result spoiled and one whose groups drop an offer
that was not acknowledged must fail. ``est-extract-queue-rounds`` runs the
pair sweep alone and requires that each group of a pair repeats one round at
most, as the budgets chapter counts. With none allowed it must fail.

Resources and timing
--------------------

The unit is timed alone with nextpnr out of context at 123 MHz (``make
est-ooc``), and the core alone with the same flow and ``--top jc_rls_core``.
The run records ``runs/rls-ooc.md`` and ``runs/rls-core-timing.md`` (timing)
and ``runs/rls-lean.md`` (area) keep every run, its cause and its fix. The
area run 9 of ``runs/rls-lean.md`` (commit de8fd9c) and the timing runs of
``runs/rls-core-timing.md`` give:

.. list-table::
   :header-rows: 1

   * - Item
     - Area run 9
     - Timing run 7 (7156b8d)
     - Plan's budget
   * - COMB cells (LUT4 and carry)
     - 10,021
     - 13,014
     - 2,700 LUTs
   * - Flip-flops
     - 6,373
     - 8,362
     -
   * - MULT18X18D
     - 14
     - 14
     - 14
   * - EBR
     - 1
     - 1
     - 1
   * - ``jc_rls``, seeds 1 to 4
     - 100.12 MHz (seed 1)
     - 122.16, 125.94, 120.39, 116.70 MHz
     - 123 MHz
   * - ``jc_rls_core`` alone, seeds 1 to 4
     -
     - 123.72, 115.33, 124.81, 115.65 MHz
     - 123 MHz

The core's own paths now end in the tap sums, the pi sums and the gain
rounding, each a carry chain with one or two LUT levels and 4 to 6 ns of
routing, so which of them is worst depends on the placement. The core alone meets
123 MHz on two seeds of four. The wrapper's acquisition decision
(``runs/rls-core-timing.md``) is the worst path on several seeds, and the
unit with its wrapper meets 123 MHz on one seed of four. The area
is about 4.8 times the budget, so eight instances would not fit the device
beside the other units.

Groups 0 to 6 keep only the wrapper. ``runs/rls-wrapper.md`` gives its area,
synthesized flat and packed alone, in LUT sites as nextpnr counts them (two
per carry cell, six per LUT RAM cell):

.. list-table::
   :header-rows: 1

   * - ``jc_rls``
     - Commit 0919966
     - Commit c2990d7
   * - ``SHARED_CORE = 1``
     - 2,315
     - 1,278
   * - ``SHARED_CORE = 0``, less ``jc_rls_core`` alone
     - 2,363
     - 1,227
   * - Flip-flops, ``SHARED_CORE = 1``
     - 1,199
     - 977

At ``SHARED_CORE = 1`` the wrapper reaches 150.92 MHz out of context at
commit c2990d7 (seed 1).

The job sequence of the move before window k + 2 adds the finished job's
copies, the pending moves and the second banks. At ``GROUP = 0`` and
``SHARED_CORE = 1``, synthesized alone with its hierarchy kept, the wrapper
grows from 963 to 1,126 LUT4 and from 1,177 to 1,423 flip-flops between
commits 07f236a and 257f014, with the same 40 distributed RAM cells
(``runs/jobseq-rtl.md``). Its out-of-context timing was not run again.

The restart after a change of load adds the lag-one parts to the correlator
and the job, and the load state, the distance and the hold floors to the
wrapper, with no EBR, distributed RAM or multiplier. ``make interface-depth``
(group 5 and its wrapper with a shared core, each synthesized alone) and
``make synth-units`` (the whole design with its hierarchy kept) give, at
ec70ce3 and 3be97ee (``runs/load-change.md``):

.. list-table::
   :header-rows: 1

   * - Unit (target)
     - LUT4, CCU2C, FF at ec70ce3
     - LUT4, CCU2C, FF at 3be97ee
   * - ``jc_rls``, group 5, shared core (``interface-depth``)
     - 1,053, 128, 1,457
     - 1,401, 195, 1,689
   * - Eight ``jc_rls``, group 7's core included (``synth-units``)
     - 19,435, 2,041, 18,849
     - 22,193, 2,568, 20,705
   * - Eight ``jc_group`` (``synth-units``)
     - 4,690, 128, 4,312
     - 5,131, 128, 5,656
   * - Four ``jc_group_share`` (``synth-units``)
     - 4,680, 892, 6,196
     - 4,824, 924, 6,716

The wrapper keeps at most 9 LUT levels between registers, with 74 register
inputs at 9 levels at both commits, all behind the acquisition and the
result's move decision. Its out-of-context timing was not run.

The mixed flag of loads that change every slot adds 10 LUT4 and 9
flip-flops to group 5's wrapper with a shared core, synthesized flat and
alone with ``synth_ecp5 -nowidelut`` (1,137 to 1,147 LUT4 and 1,452 to 1,461
flip-flops from 378535c to 24aff0f, 120 CCU2C at both,
``runs/load-slots.md``).

The load rules' per-chain values are formed once, for the chain in work,
and the load state, the skip counts and the largest diagonals sit in LUT
RAM (``runs/rls-area-cut.md``). Each unit was synthesized flat and alone
with ``synth_ecp5 -nowidelut`` and packed out of context:

.. list-table::
   :header-rows: 1

   * - ``jc_rls``
     - d5cf7c6
     - c1aba52
   * - Group 0, shared core: LUT4, CCU2C, DPR16X4, FF
     - 1,400, 194, 40, 1,688
     - 1,131, 120, 57, 1,297
   * - Group 0, shared core: TRELLIS_COMB
     - 2,208
     - 1,801
   * - Group 7 with its core: LUT4, CCU2C, DPR16X4, FF
     - 9,875, 1,176, 40, 8,883
     - 9,687, 1,104, 57, 8,492
   * - Group 7 with its core: TRELLIS_COMB
     - 12,941
     - 12,621

Every output port is the same in every cycle as at d5cf7c6 over the plans
of ``est-jobseq`` and ``est-lag-limit`` (``make est-lockstep``). Counted with
the level rule of ``scripts/lut_depth.py`` on the group 0 netlists, the
wrapper keeps at most 9 LUT levels, with 76 and 79 register inputs at 9, all
behind the acquisition and the result's move decision. Out of context at
123 MHz, group 0's wrapper reaches 121.68, 110.38, 116.02 and 105.37 MHz on
seeds 1 to 4 at d5cf7c6 and 113.26, 120.15, 112.01 and 117.66 MHz at
f73f8a9, its worst paths in the acquisition decision at both.

The targets, the record fields, the diagonals and bits 47:12 of the
corrections then moved to four DP16KD a wrapper (``runs/rls-block-ram.md``),
measured the same way:

.. list-table::
   :header-rows: 1

   * - ``jc_rls``
     - 554de45
     - f8f5c4c
   * - Group 0, shared core: LUT4, CCU2C, DPR16X4, FF, DP16KD
     - 1,131, 120, 57, 1,297, 0
     - 1,139, 120, 22, 1,451, 4
   * - Group 0, shared core: TRELLIS_COMB
     - 1,801
     - 1,599
   * - Groups 0 to 6: TRELLIS_COMB
     - 12,597
     - 11,174
   * - Group 7 with its core: TRELLIS_COMB
     - 12,025
     - 11,791

Every output port is the same in every cycle as at 554de45 over the same
plans, with the group's own core and with a shared core outside
(``make est-lockstep``). Out of context at 123 MHz, group 0's wrapper
reaches 120.15, 110.67, 118.86 and 122.04 MHz on seeds 1 to 4 at f8f5c4c,
against 113.26, 120.15, 112.01 and 117.66 MHz at 554de45, its worst paths
in the acquisition decision at both. Group 7 with its own core
(``make est-ooc`` and two more seeds) reaches 91.02, 119.46 and 91.20 MHz on
seeds 1 to 3 at f8f5c4c, against 108.68, 115.86 and 120.80 MHz at 554de45,
on the same path with longer routing. With group 7's block RAMs and
multipliers at their floorplan sites, seeds 1 and 3 give 120.95 and 118.39
MHz at f8f5c4c and 118.09 and 115.75 MHz at 554de45.

Extraction
----------

The extraction is the shared unit of the estimator chapter, behind a request
queue of its own (``jc_extract_queue``). After the last update round the
sequencer marks every updated chain pending. In the settle round it raises
``ext_req_valid`` in phases 6 and 0 when the chain that will be at the ring
output in phase 0 is pending, and the queue can only take it in phase 0. The
offer is the core's ``tail_taps`` and ``tail_spectrum`` with bits 2:0 of the
taps cleared, the chain's lag and the chain. No chain is offered while the
records of the job before are out, so every result that comes belongs to the
finished job. The settle round repeats, holding every slot, until the queue
has acknowledged every updated chain.

The queue picks among the eight groups' offers a cycle ahead, round-robin
among those in their first cycle (phase 6), and takes the pick in the next
cycle into a 316-bit input register of its own, with the group. An offer in
its second cycle is never picked, because it is gone at the take and another
group's offer would be passed over for it.
The register is written into the queue as five 72-bit words in the five
cycles after the take, and takes no offer meanwhile, so an offer made within
five cycles of another is not acknowledged. Groups 0 and 7 offer in the same
phase, and groups 0 to 6 one cycle apart, so two groups whose settle rounds
meet repeat one of them. The 32 entries sit in two EBRs as 512 x 36, eight
word slots an entry. A group has at most four chains queued, so the queue
cannot fill. The head entry is read word by word into an output register
while the unit works on the one before, and is offered to the unit
(``jc_extract`` with one requester) once it is whole. The unit's result goes
to every group with its strobe to the group that offered it and the chain.

A result updates the chain's estimate when it is valid, decides the chain's
pending move and hold, and forms its correction, beside the next job. The
four records follow once no result of the job is missing.

When the queue and the unit are both idle, the unit takes an offer 14 cycles
after the queue took it (five words written, five read back and the unit's
own pick). An entry queued behind another is read while the unit works on
that one, so it adds no time.
