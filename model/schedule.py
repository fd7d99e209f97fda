"""Cycle schedule of one polar_part decode, port cycle by port cycle.

The sequencer walks the decoding tree in order and never skips a frozen
subtree, so node work is the same for every mask and only the leaves depend on
it. Every macro access is booked in a table keyed by cycle and macro, and a
second access to a single-port macro in one cycle raises DoubleBooking.

An access "in cycle c" has ce_in high in c, so the macro samples it on the edge
that ends c and read data is on rd_out in c+1. All paths read the same address
in a cycle, so a path memory shared through the pointer table is read once.

Node passes. A pass at stage s reads 2^s LLRs and writes the 2^(s-1) LLRs of
one child, eight to a word (a group). Group k takes input words k and k+W,
where W is the number of groups in the child.

    stage      reads                         PE          write        period
    n (root)   channel buffer in c, c+1      c+3, c+4    paths c+5    2
    n-1 .. 4   own path memory in c, c+1     c+3, c+4    paths c+5    3
    3          path memory in c              c+2         stage 2 registers
    2, 1       registers                     one cycle

With a period of three, path memory reads always fall in the first two cycles
of a group and writes in the third, so they never meet. A pass starts as soon
as its input words are written and its slots are free, so a run of f passes down
the tree streams with no gap. f passes take groups in natural order and g
passes in bit-reversed order. The frozen flags of the eight leaves under a
stage 3 node are read from the channel buffer in the first free cycle at or
after that node's f read.

Leaves. A left leaf takes one PE cycle (loop cycle 1), in which the two spare
PEs also form the right leaf's LLR for both values of the bit. A frozen leaf
costs that one cycle. An information leaf runs the five-cycle pointer loop
printed by loop_table_text(). Its cycle 4 is the port cycle of the next LLR
read and the right sibling's loop cycle 1 is its cycle 5, so two information
leaves in a row cost four cycles each.

Partial sums. The partial-sum memory holds one N-bit vector per path (word p
is positions 4p to 4p+3 of all eight path slots), and stages 0 to 3 live in
registers. When the left child X of stage t completes, X's range of the vector
holds X's right spine in pieces: the combined partial sums of the left child
at stage t-1, then of the left child at stage t-2, down to stage 4. The g of
X's parent forms X's partial sums on the fly. Output group k is the XOR of the
pieces of stage u whose bit u-3 of k is clear (group k mod 2^(u-3) of that
piece) and of the stage 3 and last-group registers. In bit-reversed order every
piece group is loaded once into a 64-bit hold register per stage, so the g
reads each piece word exactly once. The first group's loads do not depend on
the last decision and are issued as soon as the pieces are written.

While the g runs, the low word (positions 0 to 3) of each formed group is
written back over X's range. The high words are formed again from the pieces'
high words, through a second set of 32-bit hold registers, and written while
the f passes of the descent into the right sibling leave the port idle. The
first leaf of that sibling waits until this is done, because it overwrites the
low-stage registers. X of stage 3 is written in the g of stage 4 and X of
stage 4 in the g of stage 5, both from registers.

The left half of the root is never combined. The root g only reads its pieces
and writes its last group from the registers, so the pointer table needs one
more set of partial-sum slot pointers for the left half's pieces, permuted by
the clone map like the others. After the last leaf the codeword is formed by
two such chains at once (left and right half, the left one with its own hold
registers) and written to the codeword memory, two words per output group,
while the pieces are read from the partial-sum memory.

A decode counts from the first channel-buffer read to the last codeword write.
The soft readout of the previous frame (two codeword reads per beat) and the
load of the next frame into the other channel buffer fall outside it.

Worst mask. Node passes, flag reads and partial-sum traffic do not depend on
the mask, and no wait overlaps the pointer loop, so every information leaf adds
exactly three cycles. Every mask with K information bits therefore takes the
same count. main() checks this on structured masks, random masks and a hill
climb over single swaps (python3 model/schedule.py gives 6,995 cycles at
N = 1024, K = 512 for all of them).
"""

import argparse
import collections
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from polar_model import construct_frozen  # noqa: E402

TARGET_CYCLES = 7600
LIMIT_CYCLES = 8000

WRITE_DELAY = 5
PE_LOW = 3
PE_HIGH = 4
LOOP_CYCLES = 4


class DoubleBooking(Exception):
    pass


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


class FrameSchedule:
    def __init__(self, n, frozen, list_size=8):
        self.n = n
        self.size = 1 << n
        self.frozen = np.asarray(frozen, dtype=bool)
        if len(self.frozen) != self.size:
            raise ValueError("mask length must be 2^n")
        self.list_size = list_size
        self.paths = [f"path{index}" for index in range(list_size)]

        self.table = collections.defaultdict(dict)
        self.counts = collections.Counter()
        self.written = {}
        self.piece_ready = {}
        self.holds = {}
        self.read_floor = 0
        self.pe_floor = 0
        self.leaf_floor = 0
        self.flag_ready = {}

    # Reservation table

    def free(self, cycle, resource):
        return resource not in self.table[cycle]

    def book(self, cycle, resource, activity, operation=None, address=None):
        if cycle < 0:
            raise DoubleBooking(f"{resource} booked before the frame at {cycle}")
        slot = self.table[cycle]
        if resource in slot:
            raise DoubleBooking(f"{resource} in cycle {cycle}: {slot[resource]} and {activity}")
        slot[resource] = (activity, operation, address)
        if resource != "pe":
            self.counts[(resource, activity)] += 1

    def first_free(self, resource, cycle):
        while not self.free(cycle, resource):
            cycle += 1
        return cycle

    def book_paths(self, cycle, activity, operation, address):
        for path in self.paths:
            self.book(cycle, path, activity, operation, address)

    # Node operations

    @staticmethod
    def path_address(stage, word):
        return (1 << (stage - 3)) - 1 + word

    def node_pass(self, stage, kind, natural_order=True, before_group=None, after_group=None):
        groups = 1 << (stage - 1) >> 3
        root = stage == self.n
        period = 2 if root else 3
        width = int(math.log2(groups))
        order = range(groups) if natural_order else [bit_reverse(index, width) for index in range(groups)]
        activity = f"{'root' if root else 'node'} {kind}"
        previous = None
        starts = []
        for position, group in enumerate(order):
            start = max(self.read_floor, 0 if previous is None else previous + period)
            if before_group is not None:
                start = max(start, before_group(group))
            if not root:
                start = max(start, self.written[(stage, group)] + 1, self.written[(stage, group + groups)] + 1)
            while not self._node_slots_free(start, root):
                start += 1

            if root:
                self.book(start, "channel", activity, kind, group)
                self.book(start + 1, "channel", activity, kind, group + groups)
            else:
                self.book_paths(start, activity + " read", kind, self.path_address(stage, group))
                self.book_paths(start + 1, activity + " read", kind, self.path_address(stage, group + groups))
            self.book(start + PE_LOW, "pe", activity)
            self.book(start + PE_HIGH, "pe", activity)
            self.book_paths(start + WRITE_DELAY, activity + " write", kind, self.path_address(stage - 1, group))
            self.written[(stage - 1, group)] = start + WRITE_DELAY
            previous = start
            starts.append(start)
            if after_group is not None:
                after_group(group, start)
        return starts

    def _node_slots_free(self, start, root):
        if root:
            if not (self.free(start, "channel") and self.free(start + 1, "channel")):
                return False
        else:
            if not (self.free(start, self.paths[0]) and self.free(start + 1, self.paths[0])):
                return False
        return (
            self.free(start + PE_LOW, "pe")
            and self.free(start + PE_HIGH, "pe")
            and self.free(start + WRITE_DELAY, self.paths[0])
        )

    def stage3_pass(self, kind, first_leaf):
        start = max(self.read_floor, self.written[(3, 0)] + 1)
        while not (self.free(start, self.paths[0]) and self.free(start + 2, "pe")):
            start += 1
        self.book_paths(start, f"stage 3 {kind}", kind, self.path_address(3, 0))
        self.book(start + 2, "pe", f"stage 3 {kind}")

        if kind == "f":
            word = first_leaf // 8
            flag_cycle = self.first_free("channel", start)
            self.book(flag_cycle, "channel", "frozen flags", "flags", word)
            self.flag_ready[word] = flag_cycle + 2
        self.pe_floor = max(self.pe_floor, start + 3)

    def register_pass(self, activity):
        cycle = self.pe_floor
        while not self.free(cycle, "pe"):
            cycle += 1
        self.book(cycle, "pe", activity)
        self.pe_floor = cycle + 1

    def leaf(self, index, left):
        cycle = max(self.pe_floor, self.leaf_floor, self.flag_ready[index // 8])
        if left:
            while not self.free(cycle, "pe"):
                cycle += 1
            self.book(cycle, "pe", "leaf")
        if self.frozen[index]:
            self.pe_floor = cycle + 1
            self.read_floor = max(self.read_floor, cycle)
        else:
            self.pe_floor = cycle + LOOP_CYCLES
            self.read_floor = max(self.read_floor, cycle + LOOP_CYCLES - 1)
        self.decision = self.pe_floor

    # Partial-sum pieces

    @staticmethod
    def pieces(first, stage, with_registers=False):
        """Pieces of the left child X of stage `stage` whose range starts at leaf `first`."""
        result = []
        offset = first
        for piece_stage in range(stage - 1, 3 if not with_registers else 2, -1):
            result.append((piece_stage, offset))
            offset += 1 << piece_stage
        if with_registers:
            result.append((2, offset))
        return result

    @staticmethod
    def needed(pieces, group):
        """Piece words that output group `group` XORs together."""
        words = []
        for piece_stage, offset in pieces:
            # stage 2 here stands for the last group, which every output takes
            if piece_stage > 2 and (group >> (piece_stage - 3)) & 1:
                continue
            within = group & ((1 << (piece_stage - 3)) - 1) if piece_stage > 2 else 0
            words.append((piece_stage, offset + 8 * within))
        return words

    def ps_access(self, floor, activity, word, write=False):
        cycle = self.first_free("psum", max(floor, 0))
        self.book(cycle, "psum", activity, "write" if write else "read", word)
        if write:
            self.piece_ready[word] = cycle + 1
        return cycle

    def write_from_registers(self, first, stage, activity):
        floor = self.decision
        done = floor
        for word in range(first // 4, (first + (1 << stage)) // 4):
            done = max(done, self.ps_access(floor, activity, word, write=True))
        return done

    def load(self, holds, key, position, floor, activity, high_only=False):
        """Load one piece group into its hold register unless it is there already."""
        if holds.get(key, (None,))[0] == position:
            return floor
        floor = max(floor, holds.get(key, (None, 0))[1] - 1)
        words = [position // 4 + 1] if high_only else [position // 4, position // 4 + 1]
        for word in words:
            floor = max(floor, self.piece_ready.get(word, 0))
        last = floor
        for word in words:
            last = max(last, self.ps_access(floor, activity, word))
        holds[key] = (position, 0)
        return last

    @staticmethod
    def mark_used(holds, keys, cycle):
        for key in keys:
            holds[key] = (holds[key][0], max(holds[key][1], cycle))

    def combined_g(self, stage, first):
        """g of the node at `stage` whose left child X starts at leaf `first`."""
        child = stage - 1
        root = stage == self.n
        pieces = self.pieces(first, child)
        holds = self.holds

        # the b of a group is needed by the PE in start + 3, so its last read may be start + 1
        def before_group(group):
            last_read = 0
            for piece_stage, word_position in self.needed(pieces, group):
                last_read = max(last_read, self.load(holds, piece_stage, word_position, 0, "piece reads for g"))
            return last_read - 1

        def after_group(group, start):
            keys = [piece_stage for piece_stage, _ in self.needed(pieces, group)]
            self.mark_used(holds, keys, start + PE_HIGH)
            if not root:
                self.ps_access(start + PE_HIGH, "write low words", (first + 8 * group) // 4, write=True)

        starts = self.node_pass(stage, "g", False, before_group, after_group)
        end = starts[-1] + PE_HIGH

        if root:
            last_group = first + (1 << child) - 8
            for word in (last_group // 4, last_group // 4 + 1):
                end = max(end, self.ps_access(self.decision, "write low words", word, write=True))
            self.leaf_floor = max(self.leaf_floor, end + 1)
            return

        # high words during the descent
        groups = 1 << child >> 3
        width = int(math.log2(groups))
        done = end
        for position in range(groups):
            group = bit_reverse(position, width)
            last_read = end
            for piece_stage, word_position in self.needed(pieces, group):
                key = ("high", piece_stage)
                last_read = max(last_read, self.load(holds, key, word_position, end, "piece reads, high words", high_only=True))
            write = self.ps_access(last_read + 3, "write high words", (first + 8 * group) // 4 + 1, write=True)
            self.mark_used(holds, [("high", piece_stage) for piece_stage, _ in self.needed(pieces, group)], write)
            done = max(done, write)
        for key in [key for key in holds if isinstance(key, tuple)]:
            del holds[key]
        self.leaf_floor = max(self.leaf_floor, done + 1)

    def codeword(self):
        half = self.size // 2
        groups = self.size // 8
        width = int(math.log2(groups))
        left = self.pieces(0, self.n - 1, with_registers=True)
        right = self.pieces(half, self.n - 1)
        holds = {}
        floor = self.decision
        done = floor
        for position in range(groups):
            group = bit_reverse(position, width)
            within = group % (groups // 2)
            last_read = floor
            keys = []
            if group < groups // 2:
                for piece_stage, word_position in self.needed(left, within):
                    key = ("left", piece_stage)
                    last_read = max(last_read, self.load(holds, key, word_position, floor, "piece reads for codeword"))
                    keys.append(key)
            for piece_stage, word_position in self.needed(right, within):
                key = ("right", piece_stage)
                last_read = max(last_read, self.load(holds, key, word_position, floor, "piece reads for codeword"))
                keys.append(key)
            for word in (2 * group, 2 * group + 1):
                cycle = self.first_free("codeword", last_read + 3)
                self.book(cycle, "codeword", "codeword write", "write", word)
                done = max(done, cycle)
            self.mark_used(holds, keys, done)
        return done

    # Tree walk

    def node(self, stage, first):
        if stage == 1:
            self.leaf(first, left=True)
            self.leaf(first + 1, left=False)
            return
        if stage == 2:
            self.register_pass("stage 2 f")
            self.node(1, first)
            self.register_pass("stage 2 g")
            self.node(1, first + 2)
            return
        if stage == 3:
            self.stage3_pass("f", first)
            self.node(2, first)
            self.stage3_pass("g", first)
            self.node(2, first + 4)
            return

        self.node_pass(stage, "f")
        self.node(stage - 1, first)

        child = stage - 1
        if child == 3:
            self.node_pass(stage, "g", natural_order=False)
            self.write_from_registers(first, 3, "write from registers")
        elif child == 4:
            self.node_pass(stage, "g", natural_order=False)
            done = self.write_from_registers(first, 4, "write from registers")
            self.leaf_floor = max(self.leaf_floor, done + 1)
        else:
            self.combined_g(stage, first)
        self.node(stage - 1, first + (1 << child))

    def run(self):
        self.node(self.n, 0)
        end = self.codeword()
        self.cycles = end + 1
        return self.cycles

    # Reports

    def macro_report(self):
        rows = collections.defaultdict(collections.Counter)
        for (resource, activity), count in self.counts.items():
            rows[resource][activity] += count
        return rows

    def check(self):
        """Every path memory read or written in a cycle uses one address."""
        for cycle, slot in self.table.items():
            addresses = {entry[2] for resource, entry in slot.items() if resource.startswith("path")}
            if len(addresses) > 1:
                raise DoubleBooking(f"path memories at different addresses in cycle {cycle}")
        return True


def frame_cycles(n, frozen, list_size=8):
    schedule = FrameSchedule(n, frozen, list_size)
    return schedule.run()


# Masks

def structured_masks(n, information_bits, seed=1):
    """Masks for the search, the one with most back-to-back information leaves first."""
    size = 1 << n
    masks = {}

    pairs = np.ones(size, dtype=bool)
    pairs[(np.arange(size) % 4) < 2] = False
    masks["information in leaf pairs"] = _trim(pairs, information_bits)

    masks["construction"] = construct_frozen(n, information_bits)

    first = np.ones(size, dtype=bool)
    first[:information_bits] = False
    masks["first half information"] = first
    masks["last half information"] = first[::-1].copy()

    for phase, name in ((0, "left leaves"), (1, "right leaves")):
        mask = np.ones(size, dtype=bool)
        mask[phase::2] = False
        masks[f"information on {name}"] = _trim(mask, information_bits)

    closing = np.ones(size, dtype=bool)
    for block in (8, 16, 32):
        closing[block - 1 :: block] = False
    masks["information closing subtrees"] = _fill(closing, information_bits)

    rng = np.random.default_rng(seed)
    for index in range(4):
        mask = np.ones(size, dtype=bool)
        mask[rng.choice(size, information_bits, replace=False)] = False
        masks[f"random {index}"] = mask
    return masks


def worst_structured_mask(n, information_bits):
    return structured_masks(n, information_bits)["information in leaf pairs"]


def _trim(mask, information_bits):
    positions = np.flatnonzero(~mask)
    mask = np.ones_like(mask)
    mask[positions[:information_bits]] = False
    return mask


def _fill(mask, information_bits):
    positions = list(np.flatnonzero(~mask))
    for index in range(len(mask)):
        if len(positions) >= information_bits:
            break
        if mask[index] and index % 2:
            positions.append(index)
    mask = np.ones_like(mask)
    mask[positions[:information_bits]] = False
    return mask


def worst_mask(n=10, information_bits=512, seed=7, rounds=300):
    """Hill climb over single swaps from the worst structured mask."""
    masks = structured_masks(n, information_bits)
    scored = {name: frame_cycles(n, mask) for name, mask in masks.items()}
    name = max(scored, key=scored.get)
    mask = masks[name].copy()
    best = scored[name]

    rng = np.random.default_rng(seed)
    for _ in range(rounds):
        information = np.flatnonzero(~mask)
        frozen = np.flatnonzero(mask)
        if len(information) == 0 or len(frozen) == 0:
            break
        trial = mask.copy()
        trial[rng.choice(information)] = True
        trial[rng.choice(frozen)] = False
        cycles = frame_cycles(n, trial)
        if cycles > best:
            mask, best = trial, cycles
    return mask, best, scored


def loop_table_text():
    rows = (
        ("A1", "leaf A LLRs registered, spare PEs form both LLRs of leaf B, 16 candidate metrics"),
        ("A2", "first half of the sort"),
        ("A3", "second half of the sort, survivors registered"),
        ("A4", "pointer table and low-stage registers rewritten, leaf B LLR selected by parent and bit"),
        ("B1", "leaf B candidate metrics formed"),
        ("B2", "first half of the sort"),
        ("B3", "second half of the sort, survivors registered"),
        ("B4", "pointer table and low-stage registers rewritten, next node read issued (ce_in high)"),
        ("B5", "read data through the crossbar into the PE input registers"),
    )
    lines = ["Pointer loop for two information leaves in a row (A left, B right)", ""]
    lines.append(f"{'cycle':>5}  {'step':<4}  work")
    for cycle, (step, work) in enumerate(rows, start=1):
        lines.append(f"{cycle:>5}  {step:<4}  {work}")
    return "\n".join(lines)


def report_text(schedule):
    rows = schedule.macro_report()
    paths = [name for name in rows if name.startswith("path")]
    same = all(rows[name] == rows[paths[0]] for name in paths)
    shown = [paths[0]] if same else paths
    lines = [f"{'macro':<10} {'activity':<30} {'cycles':>7}"]
    for resource in shown + sorted(name for name in rows if not name.startswith("path")):
        for activity, count in sorted(rows[resource].items()):
            lines.append(f"{resource:<10} {activity:<30} {count:>7}")
        lines.append(f"{resource:<10} {'total':<30} {sum(rows[resource].values()):>7}")
    if same and len(paths) > 1:
        lines.append(f"path1 to path{len(paths) - 1} are the same as path0")
    lines.append(f"{'frame':<10} {'decode cycles':<30} {schedule.cycles:>7}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="polar_part cycle schedule")
    parser.add_argument("--n", type=int, default=10)
    parser.add_argument("--information", type=int, default=512)
    parser.add_argument("--mask", help="frozen flags as 0 and 1 characters, u(0) first")
    parser.add_argument("--rounds", type=int, default=300)
    arguments = parser.parse_args()

    if arguments.mask:
        mask = np.array([character == "1" for character in arguments.mask.strip()])
        n = int(math.log2(len(mask)))
        schedule = FrameSchedule(n, mask)
        schedule.run()
        schedule.check()
        print(report_text(schedule))
        return

    mask, cycles, scored = worst_mask(arguments.n, arguments.information, rounds=arguments.rounds)
    print(f"N={1 << arguments.n} K={arguments.information}")
    for name, value in scored.items():
        print(f"  {name:<32} {value:>6}")
    print(f"  {'hill climb, ' + str(arguments.rounds) + ' swaps':<32} {cycles:>6}")

    print("\nconstruction masks by K")
    for information_bits in (0, arguments.information // 2, arguments.information):
        value = frame_cycles(arguments.n, construct_frozen(arguments.n, information_bits))
        print(f"  K={information_bits:<5} {value:>6}  ({value - 3 * information_bits} + 3K)")
    print()

    schedule = FrameSchedule(arguments.n, mask)
    schedule.run()
    schedule.check()
    print(report_text(schedule))
    verdict = "meets" if schedule.cycles <= TARGET_CYCLES else "misses"
    print(f"\nworst mask {schedule.cycles} cycles, {verdict} the target of {TARGET_CYCLES} (limit {LIMIT_CYCLES})")
    print()
    print(loop_table_text())


if __name__ == "__main__":
    main()
