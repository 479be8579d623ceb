# Hit router against f3e5124: miter and proof

The arbitration cut (merge e017470 and the comment fix 460cc72) changed `hit_router.sv`,
`router_input.sv` and `router_skid.sv` and was meant to keep every output of the router in
every cycle. The RTL on main at 15588ee holds the same three files as 460cc72, and
`jroi_pkg.sv` is the same as at f3e5124. We read the change line by line and then ran the
router of f3e5124 and the present one side by side on the same inputs.

## Reading

Each part of the change gives the same values as the code it replaced, in every state that
the router can reach:

- The target copies load with the head and are cleared when the next mode is not
  LINK_PASS. A mode enters LINK_PASS only from LINK_WAIT with a take, and a take is a pop,
  so the copy loads in every cycle in which its gate rises. The trailer copy adds
  `live_next`, and a link can only be in LINK_PASS in the next cycle if it is live now, so
  this gate cannot rise without a load either.
- The live term of the trailer copy matters in one case. `link_live` falls only after 24
  quiet cycles with no word at the head, so the only way for a head to meet a link that has
  just dropped in LINK_PASS is a word that arrives in the cycle in which the count runs out.
  f3e5124 then loses the link, and a copy without the term would count its trailer as routed.
- `spare_valid`, `link_live`, `quiet` and `link_mode` are the same functions, with reset
  folded into the next-state logic.
- The credit count `held` no longer adds 3 for `loads == 2'b11`, which cannot occur because
  `loads` is built one-hot. `stored` picks `filled` or `filled - 1` as before.
- `lag_one` follows `marker_lag == 1` on every step, also across the wrap of the 3-bit count.
- `head_flags_t` changed its field order, and every use is by field name.

Two things came up that the change did not cause. A head can carry flags with no word in the
first cycle after a reset (DR-84). The `!timeout_now[k]` term on the move from LINK_WAIT to
LINK_PASS can never act, because a take follows a cycle with the link's header at the head,
which restarts the time-out count, and an open restarts it too, so `take_with_timeout` stays
at 0 below. The copies do not depend on the term. The tests that the change relied on miss
four of its parts (DR-83).

## Miter

`tools/router_equiv.sh` extracts the three files of the reference with `git show`, renames
their modules and builds both routers into `tb/unit/front/tb_router_equiv.sv` (Verilator
5.046, `--x-initial 0`). The traffic and the directed moves are described in doc/testplan.rst
(Hit router miter). The simulation runs are on 5b89183, the unbounded proof on 9c31d1b,
which only fixes how the script reads the verdict of `dprove`, and the bounded run on
8612430, which only drops two unused blocks from the formal top.

| Run | Result |
|---|---|
| `tools/router_equiv.sh --cycles 10000000 --seeds 4 --faults` | 4 of 4 seeds pass, 8 of 8 faults caught, 391 s in all |
| per seed | 10,000,000 cycles, 370.0 M port values (6.24 G bits), no mismatch, 46 to 51 s |
| events opened | 76,421 to 78,908 a seed, with 660 to 709 core resets |
| `tools/router_equiv.sh --ref 0123abc` | `FAIL router_equiv: revision 0123abc not found` |
| same with no git on PATH | `FAIL router_equiv: git not found` |

Some of the corner counts on seeds 1 to 4:

| Corner | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `dropped_link_trailer_in_pass` | 341 | 352 | 283 | 293 |
| `dropped_link_hit_granted` | 283 | 308 | 216 | 275 |
| `timeout_with_grant` | 2,370 | 2,378 | 2,413 | 2,587 |
| `short_reset_full_input` | 547 | 540 | 383 | 512 |
| `flags_on_empty_head` | 1,442 | 1,527 | 1,317 | 1,483 |
| `marker_lag_3` | 4,131 | 10,864 | 7,178 | 10,951 |
| `output_buffer_full` | 945,736 | 943,638 | 933,422 | 966,659 |
| `pair_load_last_places` | 4,422 | 5,063 | 5,167 | 4,810 |
| `jump_after_link_gap` | 238 | 240 | 224 | 231 |
| `event_number_wrap` | 55 | 39 | 53 | 33 |
| `take_with_timeout` (not required) | 0 | 0 | 0 | 0 |

The planted faults, each in a copy of the present RTL built with SYNTHESIS defined so that
the router's own checks are off, and the first mismatch on seed 1:

| Fault | First mismatch |
|---|---|
| `gate_current_mode` | cycle 416, `in_ready[0]` |
| `trailer_gate_without_live` | cycle 24,906, `out_valid[1]` |
| `gated_copy_without_enable` | cycle 6,636, `out_word[2]` |
| `spare_without_reset` | cycle 120,340, `in_ready[0]` |
| `lag_one_step_down` | cycle 494, `out_valid[2]` |
| `held_pair_sum` | cycle 483, `in_ready[1]` |
| `live_through_reset` | cycle 42,843, `accept` |
| `drain_one_short` | cycle 1,122, `col_lost[2]` |

`live_through_reset` was missed in 400,000 cycles until the run pause after the first
priming was added. With `link_live` kept through a reset, `link_gap` is not set after the
reset, and that shows only when the header that primed the sequencer is dropped and a
later header has to jump.

We also ran `tb/unit/front/run.sh` with `FRONT_RTL` on five of these copies, with the
router's simulation checks on. It caught `held_pair_sum` (44 passed, 5 failed) and passed
59 of 59 with `trailer_gate_without_live`, `live_through_reset`, `spare_without_reset` and
`drain_one_short` (DR-83).

## Proof

The formal top in the same file asserts every output bit equal in every step, with every
input free and both routers starting from all flip-flops and LUT RAM words at zero, as in
the Verilator runs.

| Run | Result |
|---|---|
| `tools/router_equiv.sh --cycles 0 --prove` (Yosys 0.69, ABC `dprove`) | equivalent, 654.8 s in `dprove`, 713 s in all |
| same on `spare_without_reset` | not equivalent, output asserted in frame 3 |
| `tools/router_equiv.sh --cycles 0 --formal 11` (sby, smtbmc with yices), 5b89183 | stopped after 40 minutes in step 10, no result |
| `tools/router_equiv.sh --cycles 0 --formal 10`, 8612430 | pass, 10 steps in 180 s |
| same on `spare_without_reset`, 6 steps | fails in step 3 on an `in_ready` assertion |

The first `--prove` run, on 5b89183, printed FAIL although `dprove` had reported the
networks equivalent in 677 s, because its verdict line ends with the time. 9c31d1b matches
the line by its start.

`dprove` works on the whole miter (about 30,100 latches and 210,600 AND nodes after
`memory_map`). It matches latches of the two routers by induction and then proves the
output constant with a one-step induction, so the result holds for every input sequence of
any length from the all-zero start. The bounded run covers only the first 10 cycles after
the zero state, about as far as the first open of an event, and each step costs several
times the one before (step 9 took 3 minutes and step 10 more than 36). It adds nothing that
the unbounded proof does not cover and is kept as the quick check.

## Not checked

- A start from other, equal register values. The routers have registers without a reset
  (heads, payload rings, output banks), so the data compare relies on both starting alike.
  With the initial values left free, `out_word` differs from step 1 while `out_valid` is
  low. A one-step induction from every state in which the registers of both routers agree
  was tried with sby (smtbmc with yices, stopped at its 30-minute limit) and with ABC's
  `pdr` (stopped after a few minutes), and gave no result.
- Four-state behaviour. The miter runs in two-state Verilator, and the Icarus run of the
  whole design is the only X check.
- The full design. Only the router is compared, and the top-level and full-load runs of
  460cc72 stand as they were.

## Run time

A 1,000,000-cycle seed takes about 5 s after a build of about 20 s, and the eight faults
add about 25 s each. The default run (one seed of 1,000,000 cycles) and `--faults`
together take about 4 minutes, and `--prove` about 12 minutes.
