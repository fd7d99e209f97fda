"""Cycle schedule of polar_part, stepped cycle by cycle as the partition runs it."""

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

CHANNEL_BUFFERS = ("channel buffer A", "channel buffer B")
PATH_MEMORIES = "path memories"
SUM_MEMORY = "partial-sum memory"
CODEWORD_MEMORY = "codeword memory"


class ScheduleError(Exception):
    pass


class DoubleBooking(ScheduleError):
    pass


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def llr_base(stage):
    return (1 << (stage - 3)) - 1


def region_base(stage):
    return (1 << (stage - 2)) - 4


def first_new_depth(value, depths):
    """Shallowest spine depth whose stored word pair changes at walk step `value`."""
    if value == 0:
        return 1
    lowest = (value & -value).bit_length() - 1
    return max(depths - lowest, 1)


class Reservations:
    """Macro accesses by cycle, each with ce_in high in that cycle.

    A single-port macro takes one access a cycle. Path memories share one
    address, so they are booked as one port, and enables counts the macros
    that a write turns on (a read turns on at most as many).
    """

    def __init__(self):
        self.table = collections.defaultdict(dict)
        self.counts = collections.Counter()
        self.enables = collections.Counter()

    def book(self, cycle, macro, activity, operation, address, frame, enables=1):
        slot = self.table[cycle]
        if macro in slot:
            raise DoubleBooking(f"{macro} in cycle {cycle}: {slot[macro]} and {(activity, operation, address)}")
        slot[macro] = (activity, operation, address)
        self.counts[(frame, macro, activity)] += 1
        self.enables[(frame, macro, activity)] += enables


# Units

class FrameInput:
    """Frame source held valid, loading the ping-pong channel buffers."""

    def __init__(self, frames):
        self.words = [(index, n) for index, (n, _) in enumerate(frames) for _ in range((1 << n >> 3) + 1)]
        self.next_word = 0
        self.ready = False
        self.load_select = 0
        self.expect_descriptor = True
        self.full = [False, False]
        self.stages = [0, 0]
        self.buffer_frames = [None, None]
        self.load_stages = 0
        self.word_count = 0
        self.write_pending = False
        self.write_select = 0
        self.write_address = 0
        self.write_frame = None
        self.last_word_cycle = {}

    def step(self, cycle, release, release_select, reservations):
        valid = self.next_word < len(self.words)
        accept = valid and self.ready
        frame, n = self.words[self.next_word] if valid else (None, 0)
        last_word = self.load_stages > 0 and self.word_count == (1 << (self.load_stages - 3)) - 1

        if self.write_pending:
            reservations.book(cycle, CHANNEL_BUFFERS[self.write_select], "frame load", "write", self.write_address, self.write_frame)

        full = list(self.full)
        select = self.load_select
        descriptor = self.expect_descriptor
        if release:
            full[release_select] = False
            self.buffer_frames[release_select] = None
        if accept:
            if self.expect_descriptor:
                descriptor = False
            elif last_word:
                full[select] = True
                select = 1 - select
                descriptor = True
                self.last_word_cycle[frame] = cycle

        # registers
        self.write_pending = accept and not self.expect_descriptor
        if accept:
            self.write_address = self.word_count
            if self.expect_descriptor:
                self.load_stages = n
                self.word_count = 0
            else:
                self.word_count += 1
                if last_word:
                    self.stages[self.load_select] = self.load_stages
                    self.buffer_frames[self.load_select] = frame
            self.write_select = self.load_select
            self.write_frame = frame
            self.next_word += 1
        self.full = full
        self.load_select = select
        self.expect_descriptor = descriptor
        self.ready = not full[select]


class MetricSort:
    """Candidates, comparisons and survivors take one cycle each, then the clone."""

    def __init__(self):
        self.pipeline = [False, False, False]

    @property
    def clone(self):
        return self.pipeline[2]

    def step(self, decide_info):
        self.pipeline = [decide_info] + self.pipeline[:2]


class PartialSums:
    """Spine walk of a completed left subtree or of the whole tree for the codeword."""

    def __init__(self):
        self.walking = False
        self.reading = False
        self.stage = 0
        self.codeword = False
        self.depth_count = 0
        self.step_index = 0
        self.read_depth = 1
        self.read_half = 0
        self.write_count = 0
        self.g_count = 0
        self.write_half = 0
        self.queue = collections.deque()
        self.g_queue = collections.deque()
        self.pairs_written = 0
        self.frame = None

    @property
    def busy(self):
        return self.walking or self.write_count != 0

    @property
    def codeword_busy(self):
        return self.codeword and self.busy

    @property
    def entry_valid(self):
        return self.g_count != 0

    def word_index(self):
        return bit_reverse(self.step_index, self.depth_count)

    def step(self, cycle, start, start_stage, to_codeword, frame, entry_pop, codeword_reading, reservations):
        last_step = self.step_index == (1 << self.depth_count) - 1
        last_read = self.read_half and self.read_depth == self.depth_count - 1
        next_depth = first_new_depth(self.step_index + 1, self.depth_count)
        write_now = self.write_count != 0 and not (codeword_reading if self.codeword else self.reading)
        write_done = write_now and self.write_half
        write_left = self.write_count - write_done
        g_left = self.g_count - entry_pop
        capture = self.walking and not self.reading and write_left != 2 and g_left != 2

        # ports
        if self.reading:
            mask = (1 << self.read_depth) - 1
            address = region_base(self.read_depth + 3) + 2 * (self.word_index() & mask) + self.read_half
            activity = "spine reads for codeword" if self.codeword else "spine reads"
            reservations.book(cycle, SUM_MEMORY, activity, "read", address, self.frame)
        elif write_now and not self.codeword:
            reservations.book(cycle, SUM_MEMORY, "subtree half writes", "write", self.queue[0] + self.write_half, self.frame)
        if write_now and self.codeword:
            reservations.book(cycle, CODEWORD_MEMORY, "codeword writes", "write", self.queue[0] + self.write_half, self.frame)

        # Captured word pairs wait in a two-entry buffer for both the write-back
        # and the g. A full buffer stops the walk, and an empty one stalls the g.
        if capture:
            index = self.word_index()
            self.queue.append(2 * index if self.codeword else region_base(self.stage) + 2 * index)
            if not self.codeword:
                self.g_queue.append(index)
        if write_done:
            self.queue.popleft()
            if self.codeword:
                self.pairs_written += 1
        if entry_pop:
            self.g_queue.popleft()
        self.write_count = write_left + capture
        self.g_count = g_left + (capture and not self.codeword)
        self.write_half ^= write_now

        if start and not self.walking:
            self.walking = True
            self.reading = start_stage > 4
            self.stage = start_stage
            self.codeword = to_codeword
            self.depth_count = start_stage - 3
            self.step_index = 0
            self.read_depth = 1
            self.read_half = 0
            self.frame = frame
            self.pairs_written = 0
        elif self.reading:
            if last_read:
                self.reading = False
            if self.read_half:
                self.read_depth += 1
            self.read_half ^= 1
        elif capture:
            if last_step:
                self.walking = False
            elif next_depth < self.depth_count:
                self.reading = True
            self.step_index += 1
            self.read_depth = next_depth
            self.read_half = 0


class SoftOutput:
    """Result readout: two codeword reads and three cycles to form and offer a beat."""

    def __init__(self):
        self.state = "idle"
        self.stages = 0
        self.beat = 0
        self.frame = None
        self.first_result_cycle = {}

    @property
    def busy(self):
        return self.state != "idle"

    def beat_written(self, sums):
        order = bit_reverse(self.beat, self.stages - 3)
        return not sums.codeword_busy or order < sums.pairs_written

    def codeword_reading(self, sums):
        return (self.state == "read low" and self.beat_written(sums)) or self.state == "read high"

    def step(self, cycle, load, stages, frame, sums, reservations):
        if self.codeword_reading(sums):
            address = 2 * self.beat + (self.state == "read high")
            reservations.book(cycle, CODEWORD_MEMORY, "readout reads", "read", address, self.frame)

        # result_ready is held high, so a beat leaves in its first offered cycle
        if self.state == "idle":
            if load:
                self.state = "setup"
                self.stages = stages
                self.beat = 0
                self.frame = frame
        elif self.state == "setup":
            self.state = "read low"
        elif self.state == "read low":
            if self.beat_written(sums):
                self.state = "read high"
        elif self.state == "read high":
            self.state = "land"
        elif self.state == "land":
            self.state = "form"
        elif self.state == "form":
            self.state = "hold"
        elif self.state == "hold":
            last_beat = self.beat == (1 << (self.stages - 3)) - 1
            if self.beat == 0:
                self.first_result_cycle[self.frame] = cycle
            self.state = "idle" if last_beat else "read low"
            self.beat += 1


class Sequencer:
    """Tree walk, node pipeline and frozen-flag fetch of part_sequencer."""

    def __init__(self, frames, list_size):
        self.frames = frames
        self.list_size = list_size
        self.phase = "idle"
        self.decode_select = 0
        self.frame = None
        self.stages = 0
        self.leaf = 0
        self.node_stage = 0
        self.node_g = False
        self.node_streamed = False
        self.node_count = 0
        self.node_issued = False
        self.slot = 0

        # node pipeline: second read, landing, two PE cycles, write
        self.read_b = None
        self.land_b = None
        self.stage_low = None
        self.stage_high = None
        self.stage_write = None

        self.codeword_state = "idle"
        self.codeword_stages = 0
        self.codeword_frame = None
        self.first_descent = False
        self.valid_paths = 1

        self.current_group = None
        self.next_group = None
        self.fetch_group = 0
        self.fetch_landing = None

        self.decide_cycle = None
        self.loop_cycles = []
        self.stall_cycles = collections.Counter()

    def completed_stage(self):
        stage = 0
        while stage < self.stages and (self.leaf >> stage) & 1:
            stage += 1
        return stage

    def step(self, cycle, buffer_full, buffer_stages, buffer_frames, clone, sums, soft, reservations):
        phase = self.phase
        leaf = self.leaf
        stages = self.stages
        completed = self.completed_stage()
        last_leaf = leaf == (1 << stages) - 1
        frozen_flags = self.frames[self.frame][1] if self.frame is not None else None

        # leaf decisions
        flag_ready = self.current_group is not None and self.codeword_state == "idle"
        deciding = phase == "decide" and flag_ready
        if deciding and self.current_group != leaf // 8:
            raise ScheduleError(f"flags of group {self.current_group} used for leaf {leaf}")
        frozen = deciding and bool(frozen_flags[leaf])
        decide_frozen = frozen
        decide_info = deciding and not frozen
        decided = decide_frozen or (phase == "sort" and clone)

        launch = decided and not last_leaf and completed >= 2
        launch_stage3 = launch and completed == 2
        launch_node = launch and completed >= 3
        launch_stage = completed + 1
        launch_root = launch_node and launch_stage == stages
        launch_words = (1 << (launch_stage - 4)) - 1 if launch_node else 0
        launch_address = 0 if launch_stage3 or launch_root else llr_base(launch_stage) if launch_node else 0

        # node issue
        node_root = self.node_stage == stages
        node_words = (1 << (self.node_stage - 4)) - 1 if self.node_stage >= 4 else 0
        stall = self.land_b is not None and self.land_b["streamed"] and not sums.entry_valid
        last_slot = self.slot == (1 if node_root else 2)
        issue_a = False
        if phase == "memory":
            if self.node_streamed:
                task_word = bit_reverse(self.node_count, self.node_stage - 4)
            else:
                task_word = self.node_count
            read_a_address = task_word if node_root else llr_base(self.node_stage) + task_word

            # A read may not pass the write still pending from the previous group.
            # When only the second read meets it, the word is forwarded instead.
            pending = self.stage_low["write address"] if self.stage_low is not None else None
            hazard = not node_root and pending == read_a_address
            forward_b = not node_root and pending == read_a_address + node_words + 1
            issue_a = not stall and not self.node_issued and self.slot == 0 and not hazard

        # path memories
        live = 1 if self.first_descent else self.valid_paths
        path_write = self.stage_write is not None and not stall
        second_read = self.read_b is not None and not self.read_b["channel"] and not self.read_b["forward"] and not stall
        if path_write:
            task = self.stage_write
            reservations.book(cycle, PATH_MEMORIES, f"{task['kind']} writes", "write", task["write address"], self.frame, live)
        if issue_a and not node_root:
            kind = "g" if self.node_g else "f"
            reservations.book(cycle, PATH_MEMORIES, f"{kind} reads", "read", read_a_address, self.frame, live)
        if second_read:
            task = self.read_b
            reservations.book(cycle, PATH_MEMORIES, f"{task['kind']} reads", "read", task["read address"], self.frame, live)
        if launch_stage3:
            reservations.book(cycle, PATH_MEMORIES, "stage 3 reads", "read", launch_address, self.frame, live)
        if launch_node and not launch_root:
            reservations.book(cycle, PATH_MEMORIES, "g reads", "read", launch_address, self.frame, live)
        if launch and phase == "sort":
            # counted from the decision as cycle 1 to the cycle the read data lands
            self.loop_cycles.append(cycle - self.decide_cycle + 2)

        # channel buffer: root reads, otherwise frozen flags
        buffer = CHANNEL_BUFFERS[self.decode_select]
        root_reading = False
        if launch_root:
            root_reading = True
            reservations.book(cycle, buffer, "root g reads", "read", 0, self.frame)
        elif issue_a and node_root:
            root_reading = True
            kind = "g" if self.node_g else "f"
            reservations.book(cycle, buffer, f"root {kind} reads", "read", read_a_address, self.frame)
        elif self.read_b is not None and self.read_b["channel"] and not stall:
            root_reading = True
            reservations.book(cycle, buffer, f"root {self.read_b['kind']} reads", "read", self.read_b["read address"], self.frame)
        fetch_issue = (
            not root_reading
            and phase not in ("idle", "init", "finish")
            and not (phase == "memory" and node_root)
            and self.fetch_landing is None
            and self.fetch_group != 1 << (stages - 3)
            and (self.current_group is None or self.next_group is None)
        )
        if fetch_issue:
            reservations.book(cycle, buffer, "frozen flags", "read", self.fetch_group, self.frame)

        # partial sums and codeword pass
        codeword_start = self.codeword_state == "pending" and not soft.busy and not sums.busy
        sum_start = (decided and not last_leaf and completed >= 4) or codeword_start
        sum_stage = self.codeword_stages if codeword_start else completed
        sum_frame = self.codeword_frame if codeword_start else self.frame
        entry_pop = self.land_b is not None and self.land_b["streamed"] and not stall
        if entry_pop and sums.g_queue[0] != self.land_b["word"]:
            raise ScheduleError(f"partial sums out of step with the g in cycle {cycle}")
        if stall:
            self.stall_cycles[self.frame] += 1
        stage3_from_node = phase == "drain" and self.node_stage == 4 and self.stage_write is not None
        root_issued = self.read_b is None
        pipeline_busy = any(task is not None for task in (self.read_b, self.land_b, self.stage_low, self.stage_high, self.stage_write))
        release = phase == "finish"
        release_select = self.decode_select
        if decide_info:
            self.decide_cycle = cycle

        # registers
        if launch_node:
            self.slot = 1
        elif phase != "memory":
            self.slot = 0
        elif not stall:
            self.slot = 0 if last_slot else self.slot + 1

        if not stall:
            new_task = None
            if issue_a:
                new_task = {
                    "kind": "g" if self.node_g else "f",
                    "read address": read_a_address + node_words + 1,
                    "streamed": self.node_streamed,
                    "word": task_word,
                    "write address": llr_base(self.node_stage - 1) + task_word,
                    "channel": node_root,
                    "forward": forward_b,
                }
            elif launch_node:
                new_task = {
                    "kind": "g",
                    "read address": launch_address + launch_words + 1,
                    "streamed": completed >= 4,
                    "word": 0,
                    "write address": llr_base(completed),
                    "channel": launch_root,
                    "forward": False,
                }
            self.stage_write = self.stage_high
            self.stage_high = self.stage_low
            self.stage_low = self.land_b
            self.land_b = self.read_b
            self.read_b = new_task

        # walk
        if phase == "idle":
            if buffer_full[self.decode_select]:
                self.phase = "init"
                self.stages = buffer_stages[self.decode_select]
                self.frame = buffer_frames[self.decode_select]
        elif phase == "init":
            self.leaf = 0
            self._start_node(self.stages, False, False, 0, False)
            self.phase = "memory"
        elif phase == "memory":
            node_issued = self.node_issued
            if issue_a:
                if self.node_count == node_words:
                    self.node_issued = True
                self.node_count += 1
            if node_issued and not stall and (root_issued if node_root else last_slot):
                if node_root or self.node_stage == 4:
                    self.phase = "drain"
                else:
                    self._start_node(self.node_stage - 1, False, False, 0, False)
        elif phase == "drain":
            if self.node_stage == 4:
                # the stage 3 node is taken from the PE outputs in its write cycle
                if stage3_from_node:
                    self.phase = "stage 2"
            elif not pipeline_busy:
                self.phase = "memory"
                self._start_node(self.node_stage - 1, False, False, 0, False)
        elif phase == "stage 3 load":
            self.phase = "stage 3 compute"
        elif phase == "stage 3 compute":
            self.phase = "stage 2"
        elif phase == "stage 2":
            self.phase = "leaf llr"
        elif phase == "leaf llr":
            self.phase = "decide"
        elif phase == "decide":
            if decide_info:
                self.phase = "sort"

        if decided:
            self.leaf += 1
            if last_leaf:
                self.phase = "finish"
            elif completed == 0:
                self.phase = "decide"
            elif completed == 1:
                self.phase = "stage 2"
            elif completed == 2:
                self.phase = "stage 3 load"
            else:
                # the g's first word was read in the decision cycle itself
                self.phase = "memory"
                self._start_node(launch_stage, True, completed >= 4, 1, launch_words == 0)
        if phase == "finish":
            self.phase = "idle"
            self.decode_select ^= 1

        if self.codeword_state == "idle":
            if phase == "finish":
                self.codeword_state = "pending"
                self.codeword_stages = stages
                self.codeword_frame = self.frame
        elif self.codeword_state == "pending":
            if codeword_start:
                self.codeword_state = "run"
        elif not sums.busy:
            self.codeword_state = "idle"

        if phase == "init":
            self.first_descent = True
            self.valid_paths = 1
        elif decided:
            self.first_descent = False
        if phase == "sort" and clone:
            self.valid_paths = min(2 * self.valid_paths, self.list_size)

        # frozen flags, eight per channel word, one word ahead
        landing = self.fetch_landing
        self.fetch_landing = self.fetch_group if fetch_issue else None
        if phase == "init":
            self.current_group = None
            self.next_group = None
            self.fetch_group = 0
        else:
            if fetch_issue:
                self.fetch_group += 1
            if decided and leaf % 8 == 7:
                self.current_group, self.next_group = self.next_group, None
                if landing is not None:
                    if self.current_group is not None:
                        self.next_group = landing
                    else:
                        self.current_group = landing
            elif landing is not None:
                if self.current_group is None:
                    self.current_group = landing
                else:
                    self.next_group = landing

        return {
            "release": release,
            "release select": release_select,
            "sum start": sum_start,
            "sum stage": sum_stage,
            "sum frame": sum_frame,
            "to codeword": codeword_start,
            "entry pop": entry_pop,
            "soft load": codeword_start,
            "decide info": decide_info,
        }

    def _start_node(self, stage, g, streamed, count, issued):
        self.node_stage = stage
        self.node_g = g
        self.node_streamed = streamed
        self.node_count = count
        self.node_issued = issued


class Partition:
    """Frames sent back to back with result_ready held high."""

    def __init__(self, frames, list_size=8):
        self.frames = [(n, np.asarray(frozen, dtype=bool)) for n, frozen in frames]
        for n, frozen in self.frames:
            if len(frozen) != 1 << n:
                raise ValueError("mask length must be 2^n")
        self.reservations = Reservations()
        self.frame_input = FrameInput(self.frames)
        self.sort = MetricSort()
        self.sums = PartialSums()
        self.soft = SoftOutput()
        self.sequencer = Sequencer(self.frames, list_size)

    def run(self, limit=200000):
        cycle = 0
        while len(self.soft.first_result_cycle) < len(self.frames) or self.soft.busy:
            if cycle > limit:
                raise RuntimeError("partition model did not finish")
            self.step(cycle)
            cycle += 1
        return self

    def step(self, cycle):
        # Every unit reads the others' registers as they stand at the start of
        # the cycle. The call order only follows the combinational paths
        # (readout into the partial sums, sequencer into the partial sums).
        sequencer, sums, soft, frame_input = self.sequencer, self.sums, self.soft, self.frame_input
        codeword_reading = soft.codeword_reading(sums)
        control = sequencer.step(
            cycle, frame_input.full, frame_input.stages, frame_input.buffer_frames, self.sort.clone, sums, soft, self.reservations
        )
        soft.step(cycle, control["soft load"], sequencer.codeword_stages, sequencer.codeword_frame, sums, self.reservations)
        sums.step(
            cycle,
            control["sum start"],
            control["sum stage"],
            control["to codeword"],
            control["sum frame"],
            control["entry pop"],
            codeword_reading,
            self.reservations,
        )
        self.sort.step(control["decide info"])
        frame_input.step(cycle, control["release"], control["release select"], self.reservations)

    # Figures

    def latency(self, frame=0):
        """Last channel word accepted to first result beat."""
        return self.soft.first_result_cycle[frame] - self.frame_input.last_word_cycle[frame]

    def interval(self, frame):
        """First result beat of the previous frame to that of this one."""
        return self.soft.first_result_cycle[frame] - self.soft.first_result_cycle[frame - 1]

    def check(self):
        loops = [value for value in self.sequencer.loop_cycles if value is not None]
        if loops and max(loops) > 6:
            raise ScheduleError(f"pointer loop of {max(loops)} cycles")
        return True


def frame_cycles(n, frozen, list_size=8):
    """Cycles from the last channel word to the first result beat, from idle."""
    return Partition([(n, frozen)], list_size).run().latency(0)


def back_to_back_cycles(n, frozen, list_size=8):
    """Result-to-result interval of the frame decoded right after an equal one."""
    return Partition([(n, frozen)] * 2, list_size).run().interval(1)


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


def worst_mask(n=10, information_bits=512, list_size=8, seed=7, rounds=300):
    """Hill climb over single swaps from the worst structured mask."""
    masks = structured_masks(n, information_bits)
    scored = {name: back_to_back_cycles(n, mask, list_size) for name, mask in masks.items()}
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
        cycles = back_to_back_cycles(n, trial, list_size)
        if cycles > best:
            mask, best = trial, cycles
    return mask, best, scored


# Reports

def loop_table_text():
    rows = (
        ("A1", "leaf A flag and LLRs registered, 16 candidate metrics formed"),
        ("A2", "candidate comparisons registered"),
        ("A3", "survivors picked and registered"),
        ("A4", "clone: pointer table, path registers and leaf B LLR rewritten by parent and bit"),
        ("B1", "leaf B candidate metrics formed"),
        ("B2", "candidate comparisons registered"),
        ("B3", "survivors picked and registered"),
        ("B4", "clone, and the next node read issued through the new pointers (ce_in high)"),
        ("B5", "read data through the crossbar into the PE input registers"),
    )
    lines = ["Pointer loop for two information leaves in a row (A left, B right)", ""]
    lines.append(f"{'cycle':>5}  {'step':<4}  work")
    for cycle, (step, work) in enumerate(rows, start=1):
        lines.append(f"{cycle:>5}  {step:<4}  {work}")
    return "\n".join(lines)


def report_text(partition, frame):
    """Port cycles and macro enables that one frame takes, by macro and activity."""
    reservations = partition.reservations
    macros = CHANNEL_BUFFERS + (PATH_MEMORIES, SUM_MEMORY, CODEWORD_MEMORY)
    lines = [f"{'macro':<20} {'activity':<26} {'port cycles':>11} {'enables':>8}"]
    for macro in macros:
        activities = sorted(activity for (owner, name, activity) in reservations.counts if owner == frame and name == macro)
        if not activities:
            continue
        total = 0
        for activity in activities:
            count = reservations.counts[(frame, macro, activity)]
            enables = reservations.enables[(frame, macro, activity)]
            lines.append(f"{macro:<20} {activity:<26} {count:>11} {enables:>8}")
            total += count
        lines.append(f"{macro:<20} {'total':<26} {total:>11}")
    sequencer = partition.sequencer
    lines.append(f"{'sequencer':<20} {'g stalled on partial sums':<26} {sequencer.stall_cycles[frame]:>11}")
    if frame > 0:
        lines.append(f"{'frame':<20} {'result to result':<26} {partition.interval(frame):>11}")
    lines.append(f"{'first frame':<20} {'last word to result':<26} {partition.latency(0):>11}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="polar_part cycle schedule")
    parser.add_argument("--n", type=int, default=10)
    parser.add_argument("--information", type=int, default=512)
    parser.add_argument("--list-size", type=int, default=8)
    parser.add_argument("--mask", help="frozen flags as 0 and 1 characters, u(0) first")
    parser.add_argument("--rounds", type=int, default=300)
    arguments = parser.parse_args()

    if arguments.mask:
        mask = np.array([character == "1" for character in arguments.mask.strip()])
        n = int(math.log2(len(mask)))
        partition = Partition([(n, mask)] * 2, arguments.list_size).run()
        partition.check()
        print(report_text(partition, 1))
        return

    mask, cycles, scored = worst_mask(arguments.n, arguments.information, arguments.list_size, rounds=arguments.rounds)
    print(f"N={1 << arguments.n} K={arguments.information}, back to back")
    for name, value in scored.items():
        print(f"  {name:<32} {value:>6}")
    print(f"  {'hill climb, ' + str(arguments.rounds) + ' swaps':<32} {cycles:>6}")

    print("\nconstruction masks by K")
    for information_bits in (0, arguments.information // 2, arguments.information):
        frozen = construct_frozen(arguments.n, information_bits)
        first = frame_cycles(arguments.n, frozen, arguments.list_size)
        value = back_to_back_cycles(arguments.n, frozen, arguments.list_size)
        print(f"  K={information_bits:<5} first {first:>6}  back to back {value:>6}  ({value - 3 * information_bits} + 3K)")
    print()

    partition = Partition([(arguments.n, mask)] * 2, arguments.list_size).run()
    partition.check()
    print(report_text(partition, 1))
    verdict = "meets" if cycles <= TARGET_CYCLES else "misses"
    print(f"\nworst mask {cycles} cycles, {verdict} the target of {TARGET_CYCLES} (limit {LIMIT_CYCLES})")
    print()
    print(loop_table_text())


if __name__ == "__main__":
    main()
