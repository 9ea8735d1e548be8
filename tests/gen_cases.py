#!/usr/bin/env python3
import argparse
import inspect
import os
import random
import sys
import textwrap

TESTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(TESTS), "model"))

from binturong_model import (  # noqa: E402
    ALL_MACROS, BIST, BIST_BUSY, BIST_DONE, BIST_FAIL, BIST_FAILED, BIST_INJECT, BIST_INJECTED,
    BIST_START, COLUMNS, CONTROL, CORE_HOLD, DROPPED, EMPTY_WORD, FLUSH_PIXELS, ID, LINE_ERROR,
    NO_HIT, OVERRUN, PIXELS_HI, PIXELS_LO, ROWS, SENSOR_HOLD, SHORT_SHOT, SHOT_PIXELS, SHOTS,
    SLOTS_HI, SLOTS_LO, SNAPSHOT, STATUS, THRESHOLD, TIMEOUT_SLOTS, WINDOW, BinturongChip,
    leading_candidate, pixel_word, update_candidates,
)

# rated core period, 115 MHz unless --core-ps gives another
CORE_PS = 8695
TS_PS = 10000
TS_150_PS = 6667
RING_PS = 100000
READOUT_CYCLES = 4 * SHOT_PIXELS
FRAME_OUT_CYCLES = 2 * FLUSH_PIXELS + 100 + READOUT_CYCLES + 60
BIST_WAIT_CYCLES = 7000
CLEAR_WAIT_CYCLES = 900
POWER_UP_CYCLES = 20 + 35
VARIANTS = 3

# the FIFO runs dry: below the first figure no timeout, above the second a sure one
NO_TIMEOUT_CYCLES = 160
TIMEOUT_CYCLES = 600

# idle ts_clk cycles from a shot's last pixel to the next shot start that bring the start to the
# slot of the 128-slot timeout, chosen on the RTL for each rated core period in ps: in
# early_end_cancellation the first start is popped in the slot after the timeout and the second in
# the timeout's own slot. The timeout lasts 256 core cycles, so the pauses follow the period. The
# slot phase at the two shots also changes with the period, so at 7.5 ns the longer pause is first.
RACE_PAUSES = {8695: (221, 222), 7500: (191, 190)}

# pixel FIFO depth, and a core clock period whose low phase outlasts the filling of the FIFO and
# one more pixel
FIFO_ENTRIES = 8
STALL_PS = 2000000

# the core refuses after rst_n and CORE_HOLD until this clk_core edge
CLEAR_END_EDGE = 520

# idle ts_clk cycles from the end of a ring frame to the overrun pixel that sets STATUS.OVERRUN at
# edge 8 of the next frame, chosen on the RTL, where 47 to 56 give that edge at 8.695 ns and at
# 7.5 ns alike, because the core clock is stretched through these trials. The case places the
# edge with two reads, so a value one ring cycle off fails.
OVERRUN_AT_EDGE_8 = 52
RING_TS_CYCLES = RING_PS // TS_PS

# a core clock period whose low phase outlasts the STATUS trials and the BIST START after them, so
# that the full FIFO stays full. The FIFO's write pointer and the BIST toggle then cross at the one
# rising edge of the stretched cycle, and the core sees both in the same cycle at either period.
TRIAL_STALL_PS = 60000000

# clk_core locked to ring_clk at 10 to 1, so that a BIST started by the same write timing ends at
# the same ring_clk edge in every trial. Core cycles from the end of a BIST START write frame to
# the read frame that loads at the edge where the ring sees BUSY fall, chosen on the RTL. The case
# places that edge with a read and meets it with a write, so a value one ring cycle off fails.
LOCKED_CORE_PS = 10000
BUSY_FALL_AT_EDGE_8 = 5100
RING_CORE_CYCLES = RING_PS // LOCKED_CORE_PS

# idle ts_clk cycles before the inputs that function revision 1 passes at some phases of clk_core
# against ts_clk and ring_clk: the three 131-pixel shots of early_end_cancellation, then the late
# line flag (in row 18) and the one-pixel shots of status_clear_and_reset_edges. Chosen on the RTL
# at 8.695 ns, where revision 1 fails with each of them and passes with none closer than 3 cycles,
# and not yet for any other period. Everything that runs before an input moves its phase, so a
# change earlier in the case needs a new choice.
EDGE_PAUSES = {8695: (104, 105, 104)}
STATUS_PAUSES = {8695: (113, 124)}
LATE_ROW = 18

# idle ts_clk cycles before a shot with one line error, at pixel (1,0), so that the STATUS write
# started with the pause executes its W1C two ring_clk edges after the ring sets LINE_ERROR. A
# sender that flips its toggle again once the ring has acknowledged sets the bit anew at the third
# edge, which the read after the write would find. Chosen on the RTL at 8.695 ns, where 45 to 73
# put the W1C one to three edges after the set and 74 puts it at the set edge, which keeps the bit.
CLEAR_AFTER_SET_PAUSES = {8695: 59}

# opcodes
PIXEL = 0x10
IDLE = 0x11
SENSOR_WAIT = 0x12
TS_PERIOD = 0x13
SENSOR_WAIT_EVENT = 0x14
SENSOR_SIGNAL = 0x15
BEAT = 0x16
SENSOR_CORE_EDGE = 0x17
RING_WRITE = 0x01
RING_READ = 0x02
WAIT_CORE = 0x03
HOST_WAIT_EVENT = 0x04
HOST_SIGNAL = 0x05
RESET = 0x06
WAIT_FRAMES = 0x07
EXPECT_FRAME = 0x08
THROUGHPUT = 0x09
CORE_PERIOD = 0x0A
RING_CUT = 0x0C
SIZE = 0xFE
END = 0xFF


def op(code, operand=0):
    return (code << 56) | operand


class Case:
    """One bench run: both programs, the model fed in the order the chip sees events, and rough times.

    Times are estimates in ps for the two threads. They set WAIT_FRAMES time-outs, decide which
    pauses end a shot by the empty-slot rule, and give the run length.
    """

    def __init__(self, name, variant, core_ps=CORE_PS):
        self.name = name
        self.variant = variant
        self.core_ps = core_ps
        self.varied = False
        self.chip = BinturongChip()
        self.sensor_words = []
        self.host_words = []
        self.sensor_time = 0
        self.host_time = 0
        self.ts_period = TS_PS
        self.idle_percent = 0
        self.event_times = {}
        self.next_event = 1
        self.last_write = 0
        self.frame_times = []
        self.shot_starts = []
        self.setting_writes = []
        self.sensor_started = False
        self.core_period = core_ps
        self.period_time = 0
        self.release_time = 0

    def pick(self, options):
        """A point that bench timing decides: every variant of the case takes another option."""
        self.varied = True
        return options[min(self.variant, len(options) - 1)]

    def event(self):
        number = self.next_event
        self.next_event += 1
        assert number < 256
        return number

    # sensor thread

    def ts_clock(self, period):
        self.sensor_words.append(op(TS_PERIOD, period))
        self.ts_period = period

    def idle(self, percent, seed):
        self.sensor_words.append(op(IDLE, (seed << 16) | percent))
        self.idle_percent = percent

    def ts_wait(self, cycles):
        assert self.ts_period
        self.sensor_words.append(op(SENSOR_WAIT, cycles))
        self.sensor_time += cycles * self.ts_period

    def sensor_signal(self, event):
        self.sensor_words.append(op(SENSOR_SIGNAL, event))
        self.event_times[event] = self.sensor_time

    def sensor_wait(self, event):
        self.sensor_words.append(op(SENSOR_WAIT_EVENT, event))
        self.sensor_started = True
        self.sensor_time = max(self.sensor_time, self.event_times[event]) + self.ts_period

    def sensor_core_edge(self, edge, target):
        """The next beat is sampled at ts_clk edge `target` after clk_core edge `edge`, counted from
        the end of the last core reset (0 is the last ts_clk edge before that clk_core edge)."""
        assert self.ts_period and self.idle_percent == 0 and -128 <= target < 128
        self.sensor_words.append(op(SENSOR_CORE_EDGE, ((target & 0xFF) << 32) | edge))
        edge_time = self.release_time + edge * self.core_ps
        self.sensor_time = max(self.sensor_time, edge_time) + self.ts_period

    def beat(self, data, shot_start=False, line_start=False):
        self.sensor_words.append(op(BEAT, (line_start << 41) | (shot_start << 40) | data))
        self.sensor_time += self.ts_period
        self.chip.sensor_beat(data, shot_start, line_start)

    def pixel(self, word, shot_start=False, line_start=False, signal=0, feed=True, overrun=False,
              race=False):
        """Send one pixel; with feed=False the caller passes the returned record to feed() later.

        With race the pixel is a shot start that may meet the empty-slot timeout of the shot
        before it.
        """
        assert self.ts_period
        self.sensor_words.append(
            op(PIXEL, (signal << 48) | (line_start << 41) | (shot_start << 40) | word))
        self.sensor_time += 2 * self.ts_period * (100 + self.idle_percent) // 100
        if shot_start:
            self.shot_starts.append(self.sensor_time)
        if signal:
            self.event_times[signal] = self.sensor_time
        record = (word, shot_start, line_start, overrun, race, self.sensor_time)
        if feed:
            self.feed([record])
            return None
        return record

    def shot(self, words, count=SHOT_PIXELS, signals=None, line_errors=(), fed=None,
             overrun_at=None, race=False):
        """Pixels 0 .. count-1 of a shot. Only the first `fed` go to the model now, the rest are
        returned unfed. With race the shot start may meet the timeout of the shot before."""
        signals = signals or {}
        fed = count if fed is None else fed
        records = []
        for index in range(count):
            column = index % COLUMNS
            records.append(self.pixel(words[index], index == 0, (column == 0) != (index in line_errors),
                                      signals.get(index, 0), feed=False,
                                      overrun=index == overrun_at, race=race and index == 0))
        self.feed(records[:fed])
        return records[fed:]

    def feed(self, records):
        for word, shot_start, line_start, overrun, race, time in records:
            # only a pixel that reaches the FIFO shows whether the shot timed out before it
            chip = self.chip
            written = not chip.sensor_held and not overrun and (
                chip.capture == "capture" or (shot_start and not chip.refusing
                                              and not chip.settling))
            gap = (time - self.last_write) / self.core_ps
            near = NO_TIMEOUT_CYCLES < gap < TIMEOUT_CYCLES
            if race and not (written and chip.core_state == "run" and chip.shot_active and near):
                raise ValueError(f"{self.name}: a shot start meant to meet the timeout comes "
                                 f"{gap:.0f} core cycles after the last pixel")
            if written and chip.core_state == "run" and chip.shot_active and gap > NO_TIMEOUT_CYCLES:
                if gap >= TIMEOUT_CYCLES:
                    self.fifo_dry()
                elif not race:
                    raise ValueError(f"{self.name}: a pause of {gap:.0f} core cycles is too close "
                                     "to the empty-slot timeout")

                # either order ends the shot early once, so every variant takes another
                elif self.pick((True, False)):
                    self.fifo_dry(time)
            pixels = self.chip.pixels
            frames = len(self.chip.frames)
            self.chip.sensor_pixel(word, shot_start, line_start, overrun)
            if self.chip.pixels != pixels:
                self.last_write = time
            self._note_frames(frames, time)

    def fifo_dry(self, time=None):
        """The sensor has stopped long enough for the empty-slot rule to end the shot."""
        frames = len(self.chip.frames)
        self.chip.fifo_idle(10 ** 9)
        if time is None:
            time = self.last_write + 2 * TIMEOUT_SLOTS * self.core_ps
        self._note_frames(frames, time)

    def _note_frames(self, frames, time):
        for _ in range(frames, len(self.chip.frames)):
            self.frame_times.append(time + FRAME_OUT_CYCLES * self.core_ps)

    def sensor_end(self):
        self.sensor_words.append(op(END))

    # host thread

    def core_clock(self, period=None):
        period = period or self.core_ps
        self.host_words.append(op(CORE_PERIOD, period))

        # a long cycle runs in full before the new period applies
        if self.core_period > self.core_ps:
            self.host_time = max(self.host_time, self.period_time + self.core_period)
        self.core_period = period
        self.period_time = self.host_time

    def _ring_frame(self, bits=24):
        self.host_time += (bits + 1.5) * RING_PS

    def write(self, address, data, apply=True):
        self.host_words.append(op(RING_WRITE, (address << 16) | data))
        start = self.host_time
        self._ring_frame()
        if address in (WINDOW, THRESHOLD, SHOTS) and self.sensor_started:
            self.setting_writes.append((start + 8 * RING_PS, self.host_time))
        if address == CONTROL and self.chip.control & CORE_HOLD and not data & CORE_HOLD:
            self.release_time = self.host_time
        if apply:
            self.chip.ring_write(address, data)

    def read(self, address, mask=0xFFFF):
        mask &= ~self.chip.uncertain_bits(address)
        expected = self.chip.ring_read(address) & mask
        self.host_words.append(op(RING_READ, (mask << 32) | (address << 16) | expected))
        self._ring_frame()
        return expected

    def cut(self, address, data, bits):
        self.host_words.append(op(RING_CUT, (bits << 23) | (address << 16) | data))
        self._ring_frame(bits)
        self.chip.ring_cut(address, data, bits)

    def wait_core(self, cycles):
        self.host_words.append(op(WAIT_CORE, cycles))
        self.host_time += cycles * self.core_ps

    def host_signal(self, event):
        self.host_words.append(op(HOST_SIGNAL, event))
        self.event_times[event] = self.host_time

    def host_wait(self, event):
        self.host_words.append(op(HOST_WAIT_EVENT, event))
        self.host_time = max(self.host_time, self.event_times[event])

    def reset(self, cycles):
        self.host_words.append(op(RESET, cycles))
        self.host_time += (cycles + 2) * self.core_ps
        self.release_time = self.host_time
        self.chip.reset()

    def wait_frames(self, count, resume=True):
        assert len(self.chip.frames) >= count, f"{self.name}: frame {count} never ends"
        ready = self.frame_times[count - 1]
        limit = int(max(0, ready - self.host_time) / self.core_ps) + 30000
        self.host_words.append(op(WAIT_FRAMES, (limit << 16) | count))
        self.host_time = max(self.host_time, ready)
        if resume and self.chip.core_state == "readout":
            self.chip.resume()

    def throughput(self):
        self.host_words.append(op(THROUGHPUT))
        self.chip.ring_write(SNAPSHOT, 1)
        self.host_time += 5 * 25.5 * RING_PS

    def run_bist(self, data):
        """Start a BIST from an idle core and wait for its end; returns the BIST read-back."""
        self.write(BIST, data)
        self.read(BIST)
        self.wait_core(BIST_WAIT_CYCLES)
        self.chip.finish_bist()
        return self.read(BIST)

    def host_end(self):
        self.host_words.append(op(END))

    # common opening and frame hand-over

    def start(self, settings=(), idle=0, seed=1, ts_period=TS_PS):
        """Settings, then the sensor starts after the power-up clear of the vote memory."""
        self.core_clock()
        for address, data in settings:
            self.write(address, data)
        remaining = CLEAR_WAIT_CYCLES - int(self.host_time / self.core_ps)
        if remaining > 0:
            self.wait_core(remaining)
        self.chip.resume()
        go = self.event()
        self.host_signal(go)
        self.ts_clock(ts_period)
        self.idle(idle, seed)
        self.sensor_wait(go)
        self.ts_wait(16)

    def next_frame(self, frames):
        """The host waits until frame `frames` is out, then lets the sensor send the next one."""
        self.wait_frames(frames)
        go = self.event()
        self.host_signal(go)
        self.sensor_wait(go)
        self.ts_wait(100)

    # results

    def run_cycles(self):
        return int(max(self.sensor_time, self.host_time) / self.core_ps) + POWER_UP_CYCLES

    def check_setting_writes(self):
        """A WINDOW, THRESHOLD or SHOTS write must not meet a shot start, or its copy is skipped."""
        for first, last in self.setting_writes:
            for start in self.shot_starts:
                if first - 1000000 <= start <= last + 1000000:
                    raise ValueError(f"{self.name}: a settings write meets a shot start at "
                                     f"{start / 1e6:.1f} us")


# scenes

def clamp(time):
    return max(0, min(NO_HIT - 1, time))


def scene(rng, surface, missing=0.08, noise=0.06, jitter=2):
    """Pixel words of a shot: the surface return with jitter and dropouts, plus noise hits."""
    words = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            hits = []
            time = surface(row, column)
            if time is not None and rng.random() >= missing:
                hits.append(clamp(time + rng.randint(-jitter, jitter)))
            for _ in range(3):
                if rng.random() < noise:
                    hits.append(rng.randint(0, NO_HIT - 1))
            words.append(pixel_word(sorted(hits)[:4]))
    return words


def room(shift=0, wall=520, box=240, post=150):
    """Back wall, a box, a post and a floor that comes nearer toward the bottom rows."""
    def surface(row, column):
        if row >= 36:
            return 300 + (47 - row) * 12
        if 12 <= row < 34 and 18 + shift <= column < 34 + shift:
            return box
        if 4 <= row < 36 and 48 - shift // 2 <= column < 52 - shift // 2:
            return post
        return wall
    return surface


def slope(base, row_step, column_step):
    return lambda row, column: base + row * row_step + column * column_step


def exact_image(function):
    """Pixel words without randomness: function(row, column) gives the hit times."""
    return [pixel_word(function(row, column)) for row in range(ROWS) for column in range(COLUMNS)]


def dark_shot():
    return [pixel_word([])] * SHOT_PIXELS


def pixel_at(frame, row, column):
    return frame[row * COLUMNS + column]


# cases

def workload_room_scene(case):
    # power workload and throughput figure: 2 frames of 3 back-to-back shots at the rated clocks,
    # 10 % idle beats, a room scene with noise, frames exact, SLOTS and PIXELS exact
    rng = random.Random(11)
    case.start([(SHOTS, 3)], idle=10, seed=0x5EED1)
    for shift in (0, 6):
        surface = room(shift=shift)
        for _ in range(3):
            case.shot(scene(rng, surface))
        if shift == 0:
            case.next_frame(1)
    case.wait_frames(2)
    case.throughput()
    for address in (SLOTS_LO, SLOTS_HI, PIXELS_LO, PIXELS_HI, STATUS, DROPPED):
        case.read(address)
    case.host_end()
    case.sensor_end()


# label orders of one pixel's votes, one label a shot. A weakest or leading choice with any one
# count comparison forced either way ends at least one of them with another leading candidate.
CANDIDATE_ORDERS = (
    "1", "12", "122", "1233", "1234", "11233", "12233", "12344", "112344", "122344", "122444",
    "123344", "1123422", "1223444", "1233444", "11223433", "11223445", "11233445", "12234533",
    "112334544", "122334544", "11122344522",
)
ORDER_SHOTS = max(len(order) for order in CANDIDATE_ORDERS)


def candidate_shots(rng):
    """Threshold-0 shots in which every pixel votes its own bin order; returns shots and orders."""
    orders = []
    cycle = len(CANDIDATE_ORDERS) + 1
    for index in range(SHOT_PIXELS):
        slot = index % cycle
        if slot < len(CANDIDATE_ORDERS):
            labels = [int(label) for label in CANDIDATE_ORDERS[slot]]
        else:
            labels = [rng.choice((1, 2, 3, 4, 5, 6)) if rng.random() < 0.8 else 0
                      for _ in range(ORDER_SHOTS)]
        first = (index // cycle) % (ORDER_SHOTS + 1 - len(labels))
        labels = [0] * first + labels + [0] * (ORDER_SHOTS - first - len(labels))

        # label 0 is a dark pixel; the bins of the others change from pixel to pixel
        bins = [None if label == 0 else (7 * index + 53 * label) % 256 for label in labels]
        orders.append(bins)
    shots = [[pixel_word([] if bins[shot] is None else [4 * bins[shot] + index % 3])
              for index, bins in enumerate(orders)] for shot in range(ORDER_SHOTS)]
    return shots, orders


def capacity_ts_115mhz(case):
    # sensor at the core's own rate: ts_clk 115 MHz, back-to-back shots with no idle beat, no
    # overrun (STATUS 0, DROPPED 0), both frames exact. Frame 0 has 3 shots of a room scene.
    # Frame 1 has 11 shots at threshold 0 in which each pixel of every vote bank votes a
    # designed order of bins (every 23rd pixel a random one), so that candidate replacement
    # meets counts in every order, the weakest candidate at each index and ties on the weakest
    # and the leading candidate.
    rng = random.Random(12)
    case.start([(SHOTS, 3)], ts_period=case.core_ps)
    for shift in (0, 2, 4):
        case.shot(scene(rng, room(shift=shift, wall=610), noise=0.1))
    case.wait_frames(1)
    assert case.read(STATUS) == 0

    case.write(SHOTS, ORDER_SHOTS)
    case.write(THRESHOLD, 0)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(150)
    shots, orders = candidate_shots(rng)
    for words in shots:
        case.shot(words)
    case.wait_frames(2)
    frame = case.chip.frames[1]
    for index, bins in enumerate(orders):
        candidates = EMPTY_WORD
        for bin_ in bins:
            if bin_ is not None:
                candidates = update_candidates(candidates, bin_)
        assert frame[index] == leading_candidate(candidates)
    assert case.read(STATUS) == 0
    case.read(DROPPED)
    case.throughput()
    case.host_end()
    case.sensor_end()


def reset_pin_mid_shot(case):
    # rst_n alone in mid-shot: the frame in progress is abandoned (no output, predictable).
    # The first ring frame after the reset is a write of SHOTS whose first bit is sampled at the
    # first ring_clk edge out of reset; read-back, reset values and the frame after it are exact.
    # An injected BIST between the first two frames leaves DONE, FAIL, INJECT and BIST_FAIL set
    # when the reset comes, and the reads after it find them cleared.
    rng = random.Random(13)
    case.start([(SHOTS, 2), (WINDOW, 12), (THRESHOLD, 6)])
    for _ in range(2):
        case.shot(scene(rng, room(wall=480)))
    case.wait_frames(1)
    assert case.run_bist(BIST_INJECT | BIST_START) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.chip.resume()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)

    # pixels of the cut shot before the reset point are accepted and then lost with the frame
    hit = case.event()
    cut = case.pick((257, 262, 300))
    rest = case.shot(scene(rng, room()), count=1000, signals={256: hit}, fed=cut)
    case.host_wait(hit)
    case.reset(40)
    case.feed(rest)
    case.write(SHOTS, 1)
    assert case.read(SHOTS) == 1
    after_reset = {address: case.read(address)
                   for address in (ID, WINDOW, THRESHOLD, CONTROL, STATUS, BIST, BIST_FAIL)}
    assert after_reset[BIST] == 0 and after_reset[BIST_FAIL] == 0
    case.chip.resume()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    case.shot(scene(rng, room(shift=8)))
    case.wait_frames(2)
    case.read(STATUS)
    case.host_end()
    case.sensor_end()


def sensor_hold_mid_shot(case):
    # SENSOR_HOLD set and cleared through CONTROL in mid-shot, landing near pixel (20,9). The cut
    # shot has a scene in rows 0 to 14 only, so its votes do not depend on where the hold lands
    # and the frame stays exact. The hold clears DROPPED. ts_clk is stopped across the release.
    # Counting from it, a plain beat at the fourth rising ts_clk edge and a shot start at the
    # fifth are dropped (DROPPED 1). The next shot's first beat, at the sixth edge, is the first
    # that capture takes, and the shot ends the frame. SHOTS written mid-frame applies from the
    # next frame only.
    rng = random.Random(14)
    case.start([(SHOTS, 3)])
    junk = case.event()
    for _ in range(2):
        case.pixel(pixel_word([100, 200]))
    case.sensor_signal(junk)
    case.host_wait(junk)
    case.read(DROPPED)

    written = case.event()
    case.shot(scene(rng, room()), signals={640: written})
    case.host_wait(written)
    case.write(SHOTS, 1)

    top_rows = scene(rng, room(wall=450))
    cut_shot = top_rows[:15 * COLUMNS] + dark_shot()[15 * COLUMNS:]
    hit = case.event()
    cut = case.pick((1160, 1290, 1600))
    rest = case.shot(cut_shot, count=30 * COLUMNS, signals={18 * COLUMNS: hit}, fed=cut)
    case.host_wait(hit)
    case.write(CONTROL, SENSOR_HOLD)
    held = case.event()
    case.host_signal(held)
    case.feed(rest)
    case.sensor_wait(held)
    case.ts_clock(0)
    stopped = case.event()
    case.sensor_signal(stopped)
    case.host_wait(stopped)
    case.fifo_dry()
    assert case.read(DROPPED) == 0
    assert case.read(STATUS) == SHORT_SHOT
    case.write(CONTROL, 0)
    released = case.event()
    case.host_signal(released)
    case.sensor_wait(released)

    # the restart gives edge 1, each idle cycle and beat one more
    assert case.idle_percent == 0
    case.ts_clock(TS_PS)
    case.ts_wait(2)
    case.beat(0x5A5A5)
    case.beat(0x12345, shot_start=True, line_start=True)
    case.chip.sensor_settled()
    assert case.read(DROPPED) == 1
    case.shot(scene(rng, room(shift=4)))

    case.next_frame(1)
    case.shot(scene(rng, room(shift=10)))
    case.wait_frames(2)
    case.read(STATUS)
    case.read(DROPPED)
    case.host_end()
    case.sensor_end()


def core_hold_after_bist(case):
    # overrun at ts_clk 150 MHz in a frame's first shot, then resynchronization: the next shot at
    # 100 MHz makes the frame exact, with OVERRUN, SHORT_SHOT and one LINE_ERROR. An injected BIST
    # fails every macro. Then CORE_HOLD in mid-shot with an odd number of every event and of
    # BIST starts behind: no false BIST or STATUS event while held or after release, DONE, FAIL
    # and BIST_FAIL cleared. Two START writes while held keep that number odd, and neither runs
    # a BIST nor sets DONE. The shot whose first beat is sampled at the sixth rising ts_clk edge
    # after the release, where a sensor-side reset alone would let it in, is refused because the
    # core is still clearing its memories. The frame after it opens with a shot of 708 pixels,
    # whose last 8 fill the FIFO while the core clock is stretched to 2 us, so the next pixel,
    # which carries the shot flag, meets a full FIFO: it is dropped with the 19 pixels after it
    # (OVERRUN, DROPPED 620 with the refused shot), and the core ends the cut shot by the
    # 128-slot timeout. The next shot start completes the frame, which is exact.
    rng = random.Random(15)
    case.start([(SHOTS, 2)])
    case.ts_clock(TS_150_PS)
    taken = case.pick((30, 50, 90))
    case.shot(scene(rng, room(wall=400)), count=500, overrun_at=taken)
    case.ts_clock(TS_PS)
    case.ts_wait(100)
    case.shot(scene(rng, room(shift=3)), line_errors={10 * COLUMNS + 5})
    case.wait_frames(1)
    assert case.read(STATUS) == SHORT_SHOT | OVERRUN | LINE_ERROR

    case.write(BIST, BIST_INJECT)
    result = case.run_bist(BIST_INJECT | BIST_START)
    assert result == BIST_DONE | BIST_FAILED | BIST_INJECTED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.write(BIST, 0)
    case.read(BIST)
    case.write(SHOTS, 2)
    case.write(STATUS, SHORT_SHOT | OVERRUN | LINE_ERROR)
    case.read(STATUS)

    hit = case.event()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    cut = case.pick((520, 640, 900))
    rest = case.shot(scene(rng, room(shift=5)), count=30 * COLUMNS, signals={8 * COLUMNS: hit},
                     fed=cut)
    case.host_wait(hit)
    case.write(CONTROL, CORE_HOLD)
    case.feed(rest)
    assert case.read(STATUS) == 0
    assert case.read(BIST) == 0
    case.read(BIST_FAIL)
    for _ in range(2):
        case.write(BIST, BIST_START)
        assert case.read(BIST) == 0
    held = case.event()
    case.host_signal(held)
    case.sensor_wait(held)
    case.ts_clock(0)
    stopped = case.event()
    case.sensor_signal(stopped)
    case.host_wait(stopped)
    case.write(CONTROL, 0)
    released = case.event()
    case.host_signal(released)
    case.sensor_wait(released)
    case.ts_clock(TS_PS)
    case.ts_wait(4)
    case.shot(scene(rng, room(shift=12, wall=700)), count=600)

    # a false BIST would start after the clear and still run at the second read
    case.read(STATUS)
    case.wait_core(600)
    assert case.read(BIST) == 0
    assert case.read(STATUS) == 0
    case.chip.resume()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)

    # the FIFO is empty when the core clock stretches, so it takes 8 pixels and the next overruns
    extra = random.Random(24)
    cut_shot = scene(extra, room(shift=-2, wall=430))
    kept = 700
    case.shot(cut_shot, count=kept)
    case.ts_wait(50)
    drained = case.event()
    case.sensor_signal(drained)
    case.host_wait(drained)
    case.core_clock(STALL_PS)
    stalled = case.event()
    case.host_signal(stalled)
    case.sensor_wait(stalled)
    for index in range(kept, kept + FIFO_ENTRIES):
        case.pixel(cut_shot[index], line_start=index % COLUMNS == 0)
    lost_shot = scene(extra, room(wall=200))
    case.pixel(lost_shot[0], shot_start=True, line_start=True, overrun=True)
    for index in range(1, 20):
        case.pixel(lost_shot[index], line_start=index % COLUMNS == 0)
    overrun = case.event()
    case.sensor_signal(overrun)
    case.host_wait(overrun)
    case.core_clock()
    case.ts_wait(1000)
    case.shot(scene(rng, room(shift=7)))
    case.wait_frames(2)
    assert case.read(STATUS) == SHORT_SHOT | OVERRUN
    assert case.read(DROPPED) == 620
    case.host_end()
    case.sensor_end()


def short_last_shot_and_readout_drop(case):
    # last shot cut short twice: the sensor stops after pixel (20,9), and in the next frame
    # ts_clk stops after pixel (30,16); both frames end by the 128-slot rule and are exact.
    # A whole shot sent during the first readout is dropped (DROPPED 3072) and the next frame
    # opens with the next shot start. After ts_clk restarts the core leaves its refusal only
    # once the sensor side discards again; the frame after that is exact.
    rng = random.Random(16)
    case.start([(SHOTS, 2)])
    case.shot(scene(rng, room()))
    case.shot(scene(rng, room()), count=20 * COLUMNS + 10)
    case.fifo_dry()
    case.ts_wait(700)
    case.shot(scene(rng, room(shift=9, wall=300)))
    case.wait_frames(1)
    assert case.read(DROPPED) == SHOT_PIXELS
    case.read(STATUS)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)

    written = case.event()
    case.shot(scene(rng, room(shift=4)), signals={10 * COLUMNS: written})
    case.host_wait(written)
    case.write(SHOTS, 1)
    case.shot(scene(rng, room(shift=4)), count=30 * COLUMNS + 17)
    case.ts_wait(8)
    case.ts_clock(0)
    case.fifo_dry()
    case.wait_frames(2, resume=False)
    restart = case.event()
    case.host_signal(restart)
    case.sensor_wait(restart)
    case.ts_clock(TS_PS)
    case.ts_wait(100)
    case.chip.resume()
    case.shot(scene(rng, room(shift=-6, wall=560)))
    case.wait_frames(3)
    case.read(STATUS)
    case.host_end()
    case.sensor_end()


def bist_mid_shot_and_after_shot_start(case):
    # BIST started in mid-shot (the host waits for a pixel's event): BUSY, then DONE with FAIL 0,
    # the frame abandoned without SHORT_SHOT, and the next frame exact with no false vote from the
    # zeroed line buffers. Then an injected BIST whose start meets the first pixel of a shot (the
    # shot-start pixel may still be in the FIFO): all 11 fail bits. A write of BIST without START,
    # writes of SHOTS and STATUS with bit 0 set and a BIST START frame cut after 23 bits leave DONE
    # at 1. A third BIST without INJECT follows and must pass: DONE reads 0 from its START to its
    # end, while FAIL and BIST_FAIL still read the failed result, and SENSOR_HOLD set and cleared
    # in the middle of it changes neither (the first read after the release is of BIST). When it
    # ends, DONE reads 1 and FAIL and BIST_FAIL 0. The next frame opens with the next real shot and
    # is exact. An injected START written during its readout clears DONE while BUSY still reads 0,
    # and waits until the frame is out in full. A START written during that BIST keeps DONE at 0
    # and runs one more right after it (BUSY still 1 when the first has ended; DONE and FAIL are
    # not compared between the two, because the ring may never see BUSY fall). SLOTS and PIXELS
    # read 3,072 for that frame. Then CORE_HOLD in the middle of a BIST: BUSY falls and DONE, FAIL
    # and BIST_FAIL clear. A START and a SNAPSHOT written while held are ignored (with an odd
    # number of each behind, DONE still 0, no BIST after the release and the snapshot still 3,072),
    # the first read after the release finds BUSY and DONE at 0, and the frame after the clear is
    # exact.
    rng = random.Random(17)
    case.start([(SHOTS, 2)])
    case.shot(scene(rng, room()))
    hit = case.event()
    cut = case.pick((660, 760, 1000))
    rest = case.shot(scene(rng, room()), count=16 * COLUMNS, signals={10 * COLUMNS: hit}, fed=cut)
    case.host_wait(hit)
    case.write(BIST, BIST_START)
    case.feed(rest)
    assert case.read(BIST) == BIST_BUSY
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE
    case.read(BIST_FAIL)
    assert case.read(STATUS) == 0
    case.write(SHOTS, 1)
    case.chip.resume()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    case.shot(scene(rng, room(shift=5, wall=330)))
    case.wait_frames(1)
    case.read(STATUS)

    # the start frame takes about 24 ring cycles, so the shot is timed to meet its last bit
    case.write(BIST, BIST_INJECT)
    aligned = case.event()
    case.host_signal(aligned)
    case.sensor_wait(aligned)
    case.ts_wait(232)
    taken = case.pick((0, 1, 4))
    rest = case.shot(scene(rng, room(shift=2)), count=300, fed=taken)
    case.write(BIST, BIST_INJECT | BIST_START)
    case.feed(rest)
    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.write(BIST, 0)
    assert case.read(STATUS) == 0
    case.chip.resume()

    # only a whole write frame to BIST with START set clears DONE
    case.write(SHOTS, 1)
    case.write(STATUS, SHORT_SHOT | OVERRUN | LINE_ERROR)
    case.cut(BIST, BIST_START, 23)
    assert case.read(BIST) == BIST_DONE | BIST_FAILED

    # the failed result stays readable while the next BIST runs, and DONE waits for its end
    case.write(BIST, BIST_START)
    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.write(CONTROL, SENSOR_HOLD)
    case.write(CONTROL, 0)
    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE
    assert case.read(BIST_FAIL) == 0
    case.chip.resume()
    case.write(SNAPSHOT, 1)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    ended = case.event()
    case.shot(scene(rng, room(shift=-4, wall=600)), signals={SHOT_PIXELS - 1: ended})

    # a start during the readout, then one during the BIST that it runs
    case.host_wait(ended)
    case.wait_core(2000)
    case.write(BIST, BIST_INJECT | BIST_START)
    assert case.read(BIST) == BIST_INJECTED
    case.wait_frames(2)
    case.wait_core(100)
    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
    case.write(BIST, BIST_INJECT | BIST_START)
    assert case.read(BIST) == BIST_BUSY | BIST_INJECTED
    case.wait_core(6000)
    case.chip.finish_bist()
    case.chip.resume()
    assert case.read(BIST) & BIST_BUSY
    case.wait_core(4500)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.chip.resume()
    assert case.read(STATUS) == 0
    case.write(SNAPSHOT, 1)
    assert case.read(SLOTS_LO) == SHOT_PIXELS and case.read(PIXELS_LO) == SHOT_PIXELS

    # core reset in the middle of a BIST, with a START and a SNAPSHOT written while held
    case.write(BIST, 0)
    case.write(BIST, BIST_START)
    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
    case.write(CONTROL, CORE_HOLD)
    assert case.read(BIST) == 0
    assert case.read(BIST_FAIL) == 0
    case.write(BIST, BIST_START)
    assert case.read(BIST) == 0
    case.write(SNAPSHOT, 1)
    case.write(CONTROL, 0)
    assert case.read(BIST) == 0
    case.wait_core(600)
    assert case.read(BIST) == 0
    assert case.read(SLOTS_LO) == SHOT_PIXELS and case.read(PIXELS_LO) == SHOT_PIXELS
    case.chip.resume()
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    case.shot(scene(rng, room(shift=6, wall=420)))
    case.wait_frames(3)
    assert case.read(STATUS) == 0
    case.host_end()
    case.sensor_end()


# hit times of the edge scenes
LEFT = 300
RIGHT = 840
BOTTOM = 560
CROSS = 700
TOP = 400
SPARSE = 120


def edge_shot_first(row, column):
    """Threshold 0: dark pixels, isolated hits, and edge traps that only masking defeats."""
    if row <= 1 or (row, column) == (ROWS - 1, COLUMNS - 1):
        return []
    if 6 <= row <= 40 and column < 58 and (row + column) % 11 == 0:
        return []
    if (row == 21 or row == 47) and 20 <= column <= 40:
        return [SPARSE + 9 * (column % 7)] if column % 3 == 0 else []
    if column >= 62:
        return [RIGHT]
    if column <= 1:
        return [LEFT, RIGHT]
    if row >= 46 and 6 <= column <= 57:
        return [BOTTOM, CROSS]
    if row >= 44:
        return [BOTTOM]
    return [LEFT]


def edge_shot_second(row, column):
    """Threshold 12: the top rows carry a second hit that matches the previous shot's bottom."""
    if row >= 45 and column >= 61:
        return [TOP, TOP + 2]
    if column >= 62:
        return [RIGHT]
    if column <= 1:
        return [TOP, RIGHT]
    if row <= 1:
        return [TOP, CROSS]
    if 20 <= row <= 26 and 30 <= column <= 36:
        return []
    return [TOP]


def settings_mid_shot_and_edges(case):
    # frame 0: threshold 0 with dark pixels (never vote) and isolated hits (vote), traps at all
    # four array edges that a missing mask would turn into other bins or extra votes, every
    # vote bank's last pixel (rows 8k+7, column 63) voting, THRESHOLD written in mid-shot and
    # applied only from the next shot's pixel (0,0) at the centre, so rows 46 and 47 of the
    # first shot still score at threshold 0. Frame 1: another scene (final votes of frame 0 must
    # not move into it) and WINDOW written in mid-shot, applied the same way. THRESHOLD is
    # written again between the two shots, and the second shot starts about 1.5 us after a
    # write frame to ID has begun, in the middle of its edges 8 to 24; it must take both new
    # settings, because only a write to WINDOW, THRESHOLD or SHOTS holds the settings copy.
    # Frame 2: every hit at 0 with WINDOW 0 and THRESHOLD 96, so only a centre whose 96 neighbour
    # hits all equal its own votes. Frame 3: a checkerboard of hits at 0 and 1022, in t0 and t1
    # in one shot and in t2 and t3 in the next, with WINDOW 1022 and THRESHOLD 48, so that every
    # neighbour hit lies on the window's edge or at the centre's own time.
    rng = random.Random(18)
    case.start([(SHOTS, 2), (THRESHOLD, 0), (WINDOW, 8)])
    written = case.event()
    case.shot(exact_image(edge_shot_first), signals={10 * COLUMNS: written})
    case.host_wait(written)
    case.write(THRESHOLD, 12)
    case.shot(exact_image(edge_shot_second))
    case.wait_frames(1)
    first = case.chip.frames[0]
    assert all(pixel_at(first, 8 * bank + 7, 63)[1] > 0 for bank in range(6))
    assert pixel_at(first, 47, 63) == (TOP >> 2, 1)
    assert pixel_at(first, 47, 21) == (SPARSE >> 2, 1) and pixel_at(first, 21, 31) == (0, 0)
    assert pixel_at(first, 21, 30) == ((SPARSE + 18) >> 2, 1)
    assert pixel_at(first, 10, 0) == (LEFT >> 2, 1) and pixel_at(first, 20, 63) == (RIGHT >> 2, 1)
    assert pixel_at(first, 47, 10) == (BOTTOM >> 2, 1) and pixel_at(first, 0, 10) == (TOP >> 2, 1)

    case.write(THRESHOLD, 10)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    written = case.event()
    ended = case.event()
    plane = slope(180, 3, 1)
    case.shot(scene(rng, plane, jitter=3, noise=0.03),
              signals={10 * COLUMNS: written, SHOT_PIXELS - 1: ended})
    case.host_wait(written)
    case.write(WINDOW, 1)

    # the ID write raises no settings-busy level, so the shot start in its edges 8 to 24 takes
    # the new settings
    case.host_wait(ended)
    case.write(THRESHOLD, 6)
    go = case.event()
    case.host_signal(go)
    case.write(ID, 0xFFFF)
    case.sensor_wait(go)
    case.ts_wait(150)
    case.shot(scene(rng, slope(620, -4, -1), jitter=3, noise=0.03))
    case.wait_frames(2)
    second = case.chip.frames[1]
    assert sum(1 for column in range(COLUMNS) if pixel_at(second, 47, column)[1]) > 20
    case.read(STATUS)

    # frame 2: every hit at 0, WINDOW 0, THRESHOLD 96
    case.write(SHOTS, 1)
    case.write(WINDOW, 0)
    case.write(THRESHOLD, 96)
    coincidence_frame(case, [exact_image(lambda row, column: [0] * 4)])
    interior = coincidence_interior(case.chip.frames[2])
    assert interior == {(0, 1)}

    # frame 3: neighbour hits on the window's edge, t0 and t1 first, then t2 and t3
    def board(row, column):
        return 1022 if (row + column) % 2 else 0

    case.write(SHOTS, 2)
    case.write(WINDOW, 1022)
    case.write(THRESHOLD, 48)
    coincidence_frame(case, [
        exact_image(lambda row, column: [board(row, column)] * 2),
        exact_image(lambda row, column: [NO_HIT] * 2 + [board(row, column)] * 2)])
    assert coincidence_interior(case.chip.frames[3]) == {(0, 2), (255, 2)}
    case.host_end()
    case.sensor_end()


def coincidence_frame(case, shots):
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(150)
    for words in shots:
        case.shot(words)
    case.wait_frames(len(case.chip.frames))


def coincidence_interior(frame):
    """The results of the centres with a whole neighbourhood; every other pixel must read 0."""
    inside = set()
    for row in range(ROWS):
        for column in range(COLUMNS):
            if 2 <= row < ROWS - 2 and 2 <= column < COLUMNS - 2:
                inside.add(pixel_at(frame, row, column))
            else:
                assert pixel_at(frame, row, column) == (0, 0)
    return inside


# a shot one pixel longer than the cancelled tail, so that only its pixel (0,0) votes when the
# next shot start ends it
EDGE_SHOT_PIXELS = FLUSH_PIXELS + 1
EDGE_TIME = 500


def flat_shot(count, empty_first=False):
    """Every hit at EDGE_TIME, which gives pixel (0,0) 32 matches, and a dark (0,0) if asked."""
    words = [pixel_word([EDGE_TIME] * 4)] * count
    if empty_first:
        words[0] = pixel_word([])
    return words


def early_end_cancellation(case):
    # early ends and cancellation: a 60-pixel shot cancels the previous complete shot's last 70
    # centres, a shot cut after pixel (20,9) by the next shot start loses its pending centres
    # (18,8) to (20,9), and the next shot's pixel (0,0) votes again. In frame 1 the last shot is
    # ended by a shot start that belongs to no frame and is dropped with the rest of its shot;
    # frame 2 opens with the next shot start. In frame 2 two 400-pixel shots are each followed
    # by a pause that brings the next shot start to the slot of the 128-slot timeout (on the
    # RTL the first start is popped in the slot after the timeout, the second in the timeout's
    # own slot). The first cut shot is not the frame's last, so the next shot starts at that
    # pixel, and the second is, so the frame ends and the shot start is lost with its shot.
    # Each cut shot ends early once and counts once. All frames exact, whichever comes first.
    # Frame 3, at threshold 0, ends with a shot of pixel (0,0) alone, ended by the timeout: that
    # pixel's start reaches the centre with the last flush pixel, and it must not vote.
    # Frames 4 to 6 (WINDOW 3, THRESHOLD 4, every hit at 500) each hold a 131-pixel shot that the
    # next shot start ends on the ts_clk cycle after its last beat, so that the start tag of its
    # pixel (0,0), which has 32 matches, reaches the centre while the early end is still on its
    # way to the window. (0,0) must vote, and it is the only pixel of that shot that does. In
    # frame 4 the shot opens the frame (SHOTS 2, count 1). In frame 5 it follows a 250-pixel shot
    # that it ends early, and in frame 6 a complete shot, with THRESHOLD 40 written during it
    # that must not apply to it (SHOTS 3, count 2). Each of these frames ends with a 300-pixel
    # shot with a dark (0,0), ended by the timeout.
    rng = random.Random(19)
    case.start([(SHOTS, 4)], idle=5, seed=0x1234)
    case.shot(scene(rng, room()))
    case.shot(scene(rng, room(wall=200)), count=60)
    case.shot(scene(rng, room()), count=20 * COLUMNS + 10)
    case.shot(scene(rng, room(shift=3)))
    case.wait_frames(1)
    assert case.read(STATUS) == SHORT_SHOT
    case.write(SHOTS, 2)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    case.shot(scene(rng, room(shift=-5, wall=450)))
    case.shot(scene(rng, room(shift=-5, wall=450)), count=40 * COLUMNS)
    case.shot(scene(rng, room(wall=250)), count=500)
    case.wait_frames(2)
    case.write(SHOTS, 3)
    case.write(STATUS, SHORT_SHOT)
    assert case.read(STATUS) == 0

    # without idle beats the pauses are exact
    extra = random.Random(23)
    case.idle(0, 1)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    case.shot(scene(extra, room(shift=6, wall=330)), count=400)
    pauses = RACE_PAUSES[case.core_ps]
    case.ts_wait(pauses[0])
    case.shot(scene(rng, room(shift=11, wall=380)), race=True)
    case.shot(scene(extra, room(shift=-8, wall=280)), count=400)
    case.ts_wait(pauses[1])
    case.shot(scene(extra, room(wall=150)), count=200, race=True)
    case.wait_frames(3)
    assert case.read(STATUS) == SHORT_SHOT

    # frame 3: a last shot of one pixel at threshold 0
    case.write(SHOTS, 2)
    case.write(THRESHOLD, 0)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    full = scene(extra, room(shift=2, wall=610))
    full[0] = pixel_word([521])
    case.shot(full)
    case.shot([pixel_word([522])], count=1)
    case.fifo_dry()
    case.wait_frames(4)
    assert case.chip.frames[3][0] == (130, 1)

    # frame 4: the 131-pixel shot opens the frame
    case.write(WINDOW, 3)
    case.write(THRESHOLD, 4)
    case.write(SHOTS, 2)
    case.write(STATUS, SHORT_SHOT)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(EDGE_PAUSES[case.core_ps][0])
    case.shot(flat_shot(EDGE_SHOT_PIXELS), count=EDGE_SHOT_PIXELS)
    case.shot(flat_shot(300, empty_first=True), count=300)
    case.fifo_dry()
    case.wait_frames(5)
    assert pixel_at(case.chip.frames[4], 0, 0) == (EDGE_TIME >> 2, 1)
    assert case.read(STATUS) == SHORT_SHOT

    # frame 5: the 131-pixel shot follows one that it ends early
    case.write(SHOTS, 3)
    case.write(STATUS, SHORT_SHOT)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(EDGE_PAUSES[case.core_ps][1])
    case.shot(flat_shot(250), count=250)
    case.shot(flat_shot(EDGE_SHOT_PIXELS), count=EDGE_SHOT_PIXELS)
    case.shot(flat_shot(300, empty_first=True), count=300)
    case.fifo_dry()
    case.wait_frames(6)
    assert pixel_at(case.chip.frames[5], 0, 0) == (EDGE_TIME >> 2, 2)
    assert case.read(STATUS) == SHORT_SHOT

    # frame 6: THRESHOLD written during the 131-pixel shot
    case.write(STATUS, SHORT_SHOT)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(EDGE_PAUSES[case.core_ps][2])
    case.shot(flat_shot(SHOT_PIXELS))
    words = flat_shot(EDGE_SHOT_PIXELS)
    first = case.event()
    case.pixel(words[0], shot_start=True, line_start=True, signal=first)
    case.host_wait(first)
    case.wait_core(40)
    case.write(THRESHOLD, 40)
    for index in range(1, EDGE_SHOT_PIXELS):
        if index <= 10:
            case.ts_wait(100)
        case.pixel(words[index], line_start=index % COLUMNS == 0)
    case.shot(flat_shot(300, empty_first=True), count=300)
    case.fifo_dry()
    case.wait_frames(7)
    assert pixel_at(case.chip.frames[6], 0, 0) == (EDGE_TIME >> 2, 2)
    assert case.read(STATUS) == SHORT_SHOT
    case.host_end()
    case.sensor_end()


def vote_sequences(rng):
    """For pixels (0,0) to (0,9), the bin each shot votes (None for a dark pixel)."""
    bins = {}
    bins[0] = [200] * 255
    bins[1] = [10 * (1 + shot % 5) for shot in range(255)]
    bins[2] = [None] + [222 if shot % 2 else 11 for shot in range(1, 255)]
    bins[3] = [rng.choice((30, 31, 60, 90, 120, 150)) for _ in range(255)]
    bins[4] = [255] * 255
    bins[5] = [0] * 255
    bins[6] = [rng.choice((5, 6, 7, 8, 9, 250)) if rng.random() < 0.8 else None for _ in range(255)]
    bins[7] = [None if shot % 4 == 3 else 128 for shot in range(255)]
    bins[8] = [99] + [None] * 254
    bins[9] = [(40, 80, 120, 160)[shot % 4] for shot in range(255)]
    return bins


LONG_SHOTS = 131
LONG_SHOT_PIXELS = 16 * COLUMNS + 16 + FLUSH_PIXELS


def leader_sequences():
    """For pixels (8k,12) to (8k,14) of banks 0 to 2, the bin each long shot votes: the leading
    candidate ends at index 1, 2 or 3 with a count of 128 or more."""
    bins = {}
    for bank in range(3):
        for index in (1, 2, 3):
            others = [3 + 50 * shot + bank for shot in range(index)]
            bins[(8 * bank, 11 + index)] = others + [130 + 40 * index + bank] * (LONG_SHOTS - index)
    return bins


# the first shots also run to pixel (42,19), so that pixels up to (40,17) in vote banks 3 to 5
# reach counts of 32 and more
DEEP_SHOTS = 40
DEEP_SHOT_PIXELS = 40 * COLUMNS + 18 + FLUSH_PIXELS


def deep_sequences():
    """For pixels (8k,12) to (8k,16) of banks 3 to 5, the bin each deep shot votes (None for a
    dark pixel). Columns 12 to 14 end with the leading candidate at index 1, 2 and 3, column 15
    with candidate 0 at count 32 over three candidates at 2, the first of which a new bin then
    replaces, and column 16 with candidate 3 at count 32 over three at 2."""
    sequences = {}
    for bank in range(3, 6):
        row = 8 * bank
        bins = [7 + 30 * label + bank for label in range(5)]
        for index in (1, 2, 3):
            sequences[(row, 11 + index)] = bins[:index] + [bins[4]] * (DEEP_SHOTS - index)
        order = bins[:4] + bins[1:4] + [bins[0]] * 31 + [bins[4]]
        sequences[(row, 15)] = order + [None] * (DEEP_SHOTS - len(order))
        order = bins[:4] + bins[:3] + [bins[3]] * 31
        sequences[(row, 16)] = order + [None] * (DEEP_SHOTS - len(order))
    return sequences


def vote_count_255(case):
    # 255 shots in one frame (SHOTS 255, WINDOW 1023, THRESHOLD 1), each ended early by the next
    # shot start: pixels (0,0) to (0,9) vote once per shot, so counts reach 255 (the largest count
    # a frame can reach), bins 0 and 255 reach it too, and other pixels see candidate replacement
    # with ties on the weakest and the leading candidate. The first 131 shots run to pixel
    # (18,17), so that pixels up to (16,15) vote in them too, and the leading candidate ends at
    # index 1, 2 and 3 with counts from 128 to 130 in vote banks 0, 1 and 2. The first 40 of them
    # run on to pixel (42,19), so that pixels up to (40,17) vote in them too. In vote banks 3, 4
    # and 5 the leading candidate ends at index 1, 2 and 3 with counts from 37 to 39, candidate 0
    # leads at count 32 over three candidates at 2 after a new bin has replaced the weakest, and
    # candidate 3 leads at count 32 over three at 2. The other 124 shots have 140 pixels.
    rng = random.Random(20)
    case.start([(SHOTS, 255), (WINDOW, 1023), (THRESHOLD, 1)])
    sequences = vote_sequences(rng)
    leaders = leader_sequences()
    deep = deep_sequences()
    for shot in range(255):
        count = 140
        if shot < DEEP_SHOTS:
            count = DEEP_SHOT_PIXELS
        elif shot < LONG_SHOTS:
            count = LONG_SHOT_PIXELS
        words = []
        for index in range(count):
            position = divmod(index, COLUMNS)
            bin_ = 125
            if index < 10:
                bin_ = sequences[index][shot]
            elif position in leaders and shot < LONG_SHOTS:
                bin_ = leaders[position][shot]
            elif position in deep:
                bin_ = deep[position][shot]
            time = None if bin_ is None else 4 * bin_ + (shot % 3)
            words.append(pixel_word([] if time is None else [time]))
        case.shot(words, count=count)
    case.fifo_dry()
    case.wait_frames(1)
    frame = case.chip.frames[0]
    assert pixel_at(frame, 0, 0) == (200, 255)
    assert pixel_at(frame, 0, 4) == (255, 255) and pixel_at(frame, 0, 5) == (0, 255)
    assert pixel_at(frame, 0, 2) == (222, 127)
    assert pixel_at(frame, 0, 8) == (99, 1) and pixel_at(frame, 0, 10) == (125, LONG_SHOTS)
    assert pixel_at(frame, 16, 15) == (125, LONG_SHOTS)
    assert pixel_at(frame, 16, 16) == (125, DEEP_SHOTS)
    assert pixel_at(frame, 40, 17) == (125, DEEP_SHOTS) and pixel_at(frame, 40, 18) == (0, 0)
    for (row, column), bins in leaders.items():
        assert pixel_at(frame, row, column) == (bins[-1], LONG_SHOTS + 11 - column)
    for (row, column), bins in deep.items():
        votes = [bin_ for bin_ in bins if bin_ is not None]
        count = 32 if column >= 15 else DEEP_SHOTS + 11 - column
        assert pixel_at(frame, row, column) == (max(set(votes), key=votes.count), count)
    assert case.read(STATUS) == SHORT_SHOT
    case.host_end()
    case.sensor_end()


def ring_registers(case):
    # register ring: reset value of every register (ID 0xB1D2, function revision 2) and of unused
    # addresses, field widths, writes to read-only registers ignored, frames cut short (after 1, 8,
    # 12 and 23 bits) do nothing, SNAPSHOT counts, DROPPED counting of lone beats and discarded
    # pixels, a half pixel before a shot start dropped silently, and W1C of every STATUS bit.
    # SENSOR_HOLD empties the FIFO at both ends: after 401 pixels through it, a hold and a
    # snapshot give SLOTS and PIXELS 0.
    case.core_clock()
    registers = (ID, CONTROL, WINDOW, THRESHOLD, SHOTS, BIST, BIST_FAIL, STATUS, DROPPED,
                 SNAPSHOT, SLOTS_LO, SLOTS_HI, PIXELS_LO, PIXELS_HI, 0x0E, 0x7F)
    reset_values = {address: case.read(address) for address in registers}
    assert reset_values[ID] == 0xB1D2
    for address, data in ((WINDOW, 0xFFFF), (THRESHOLD, 0xFFFF), (SHOTS, 0xFFFF),
                          (CONTROL, 0xFFFC), (ID, 0x1234), (BIST_FAIL, 0xFFFF), (DROPPED, 0x5555),
                          (SLOTS_LO, 0xAAAA), (0x0E, 0x1234)):
        case.write(address, data)
        case.read(address)
    for address, data, bits in ((WINDOW, 0x0055, 23), (THRESHOLD, 0x0011, 12), (CONTROL, 0x0003, 23),
                                (CONTROL, 0x0003, 8), (BIST, BIST_START, 23), (SHOTS, 0x0001, 1)):
        case.cut(address, data, bits)
        case.read(address)
    case.read(BIST)
    for address, data in ((WINDOW, 8), (THRESHOLD, 4), (SHOTS, 8)):
        case.write(address, data)
    case.wait_core(100)
    case.chip.resume()

    # sensor traffic for DROPPED, SNAPSHOT and STATUS; the frame never completes
    go = case.event()
    case.host_signal(go)
    case.ts_clock(TS_PS)
    case.idle(0, 1)
    case.sensor_wait(go)
    case.ts_wait(16)
    for data in (0x12345, 0x6789A, 0xBCDEF):
        case.beat(data)
    for index in range(1233):
        case.pixel(pixel_word([index % 1000]))
    case.beat(0x0FFFF, shot_start=True, line_start=True)
    rng = random.Random(21)
    case.shot(scene(rng, room()), count=200)
    case.shot(scene(rng, room()), count=201, line_errors={70})
    case.ts_wait(600)
    case.fifo_dry()
    counted = case.event()
    case.sensor_signal(counted)
    case.host_wait(counted)
    assert case.read(DROPPED) == 1234
    case.write(SNAPSHOT, 1)
    assert case.read(SLOTS_LO) == 401 and case.read(PIXELS_LO) == 401
    case.read(SLOTS_HI)
    case.read(PIXELS_HI)
    case.cut(SNAPSHOT, 1, 23)
    case.read(PIXELS_LO)
    assert case.read(STATUS) == SHORT_SHOT | LINE_ERROR

    # SENSOR_HOLD resets both ends of the FIFO. The 201-pixel shot leaves the write pointer off a
    # multiple of 16, so a read side that missed the reset would pop cleared words and count them.
    case.write(CONTROL, SENSOR_HOLD)
    case.write(CONTROL, 0)
    case.chip.sensor_settled()
    case.write(SNAPSHOT, 1)
    assert case.read(SLOTS_LO) == 0 and case.read(PIXELS_LO) == 0
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_clock(TS_150_PS)
    taken = case.pick((30, 50, 90))
    case.shot(scene(rng, room()), count=300, overrun_at=taken)
    case.ts_clock(TS_PS)
    case.ts_wait(600)
    case.fifo_dry()
    overrun = case.event()
    case.sensor_signal(overrun)
    case.host_wait(overrun)
    assert case.read(STATUS) == SHORT_SHOT | OVERRUN | LINE_ERROR
    case.cut(STATUS, 0x7, 23)
    case.read(STATUS)
    case.write(STATUS, OVERRUN)
    assert case.read(STATUS) == SHORT_SHOT | LINE_ERROR
    case.write(STATUS, 0)
    case.read(STATUS)
    case.write(STATUS, SHORT_SHOT | LINE_ERROR)
    assert case.read(STATUS) == 0
    case.host_end()
    case.sensor_end()


def first_shot_at_clear_end(case, words, count):
    """After a core reset: a plain beat and a shot start at the last two ts_clk edges that capture
    refuses, then the shot whose beat 0 is at the first edge taken (DROPPED 1)."""
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.sensor_core_edge(CLEAR_END_EDGE, 0)
    case.beat(0x5A5A5)
    case.beat(0x12345, shot_start=True, line_start=True)
    case.chip.resume()
    case.shot(words, count=count)


def status_clear_and_reset_edges(case):
    # W1C of STATUS.OVERRUN against a new overrun at the same ring_clk edge, with the core clock
    # stretched so that a full FIFO makes each shot-start pixel overrun at a known ts_clk edge. Two
    # reads place the STATUS set exactly: one loading at the set edge reads 0, one loading an edge
    # later reads 1. A W1C executed at that edge leaves the bit set, and one an edge later clears
    # it. Then a BIST START as the first ring frame after rst_n, and one right after CORE_HOLD is
    # released: both meet the clear (BUSY 0) and run when it ends (BUSY 1). The first ends with
    # DONE and FAIL 0, and CORE_HOLD stops the second. Between the two, with clk_core locked to
    # ring_clk at 10 to 1 so that a BIST ends at the same ring_clk edge in every trial, a BIST is
    # run twice. In the first trial a read loading at the edge where the ring sees BUSY fall finds
    # DONE still 0, and the next read finds it set. In the second, which is injected, a START
    # without INJECT is executed at that very edge: DONE stays 0 while FAIL and BIST_FAIL take the
    # failed result, and DONE reads 1, with FAIL 0, only when the test that the write asked for has
    # ended. After CORE_HOLD and after rst_n a plain beat and a shot start at the last two ts_clk
    # edges before the first one allowed (the 2nd after clk_core edge 520) are dropped (DROPPED 1),
    # and the shot whose beat 0 falls on that edge is taken. The first of these shots makes an
    # exact frame. After the second, which the timeout ends, two events less than a ring_clk
    # period apart must still set their STATUS bit. A complete shot whose line flag of row 18
    # comes on column 1 instead of column 0 makes two line errors 20 ns apart (LINE_ERROR alone),
    # and two pixels in a row that each carry the shot flag make two shots of one pixel, each
    # ended early by the next shot start (SHORT_SHOT alone). A lone line error follows
    # (pixel (1,0) without its line flag), cleared by a W1C executed two ring_clk edges after the
    # set, after which STATUS must read 0. The next shot has one more line error at the same pixel,
    # which must set LINE_ERROR again.
    # A BIST START written in the stretched cycle reaches the core together with the full FIFO, so
    # the BIST is taken in the first slot, no pixel is accepted and PIXELS reads 0.
    rng = random.Random(25)
    case.start([(SHOTS, 1)])

    # a shot start and 7 pixels fill the FIFO while the core clock is stretched
    stall = case.host_time
    case.core_clock(TRIAL_STALL_PS)
    stalled = case.event()
    case.host_signal(stalled)
    case.sensor_wait(stalled)
    case.shot([pixel_word([])] * FIFO_ENTRIES, count=FIFO_ENTRIES, fed=0)
    assert case.read(STATUS) == 0

    def overrun_after(offset):
        go = case.event()
        case.host_signal(go)
        case.sensor_wait(go)
        case.ts_wait(offset)
        return lambda: case.pixel(pixel_word([]), shot_start=True, line_start=True, overrun=True)

    # set at edge 8: a read loading at that edge misses it, one loading an edge later sees it
    overrun = overrun_after(OVERRUN_AT_EDGE_8)
    assert case.read(STATUS) == 0
    overrun()
    case.write(STATUS, OVERRUN)
    overrun_after(OVERRUN_AT_EDGE_8 - RING_TS_CYCLES)()
    assert case.read(STATUS) == OVERRUN

    # a W1C executed at edge 24, at the set edge and one edge after it. At the same edge the model
    # takes the write first, which leaves the bit set.
    overrun = overrun_after(OVERRUN_AT_EDGE_8 + 16 * RING_TS_CYCLES)
    case.write(STATUS, OVERRUN)
    overrun()
    assert case.read(STATUS) == OVERRUN
    overrun_after(OVERRUN_AT_EDGE_8 + 15 * RING_TS_CYCLES)()
    case.write(STATUS, OVERRUN)
    assert case.read(STATUS) == 0

    # BIST start against a full FIFO
    case.write(BIST, BIST_START)
    assert case.host_time - stall < TRIAL_STALL_PS // 2
    case.core_clock()
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    case.read(BIST)
    case.chip.resume()
    case.write(SNAPSHOT, 1)
    assert case.read(PIXELS_LO) == 0

    # a BIST start in the clear after rst_n, with the first ring frame allowed
    case.reset(40)
    case.write(BIST, BIST_START)
    assert case.read(BIST) == 0
    case.chip.resume()
    assert case.read(BIST) == BIST_BUSY
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE
    assert case.read(BIST_FAIL) == 0
    case.chip.resume()

    # a read loading at the edge where the ring sees BUSY fall still finds DONE at 0
    case.core_clock(LOCKED_CORE_PS)
    case.write(BIST, BIST_START)
    case.wait_core(BUSY_FALL_AT_EDGE_8)
    assert case.read(BIST, mask=0xFFFF ^ BIST_BUSY) == 0
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE
    case.chip.resume()

    # a START executed at that edge of an injected BIST leaves DONE at 0, and FAIL, still 0
    # before it, takes the failed result. INJECT does not change the length of a test.
    case.write(BIST, BIST_INJECT | BIST_START)
    case.wait_core(BUSY_FALL_AT_EDGE_8 - 16 * RING_CORE_CYCLES)
    case.chip.finish_bist()
    case.write(BIST, BIST_START)
    case.chip.resume()
    assert case.read(BIST) == BIST_BUSY | BIST_FAILED
    assert case.read(BIST_FAIL) == ALL_MACROS
    case.wait_core(BIST_WAIT_CYCLES)
    case.chip.finish_bist()
    assert case.read(BIST) == BIST_DONE
    assert case.read(BIST_FAIL) == 0
    case.chip.resume()
    case.core_clock()
    case.write(SHOTS, 1)

    # and in the clear after CORE_HOLD
    case.write(CONTROL, CORE_HOLD)
    case.write(CONTROL, 0)
    case.write(BIST, BIST_START)
    assert case.read(BIST) == 0
    case.chip.resume()
    assert case.read(BIST) == BIST_BUSY

    # first shot start after CORE_HOLD, which also stops the BIST
    case.write(CONTROL, CORE_HOLD)
    assert case.read(BIST) == 0
    case.write(CONTROL, 0)
    first_shot_at_clear_end(case, scene(rng, room(wall=380)), 6 * COLUMNS)
    case.fifo_dry()
    case.wait_frames(1)
    assert case.read(DROPPED) == 1
    assert case.read(STATUS) == SHORT_SHOT

    # and after rst_n
    case.reset(40)
    first_shot_at_clear_end(case, scene(rng, room()), 2 * COLUMNS)
    sent = case.event()
    case.sensor_signal(sent)
    case.host_wait(sent)
    assert case.read(DROPPED) == 1

    # a line flag one pixel late, once the timeout has ended the shot
    case.fifo_dry()
    assert case.read(STATUS) == SHORT_SHOT
    case.write(STATUS, SHORT_SHOT)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(STATUS_PAUSES[case.core_ps][0])
    passed = case.event()
    late = {LATE_ROW * COLUMNS, LATE_ROW * COLUMNS + 1}
    case.shot(dark_shot(), line_errors=late, signals={SHOT_PIXELS - 1: passed})
    case.host_wait(passed)
    assert case.read(STATUS) == LINE_ERROR

    # two shots of one pixel back to back
    case.write(STATUS, LINE_ERROR)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(STATUS_PAUSES[case.core_ps][1])
    for _ in range(2):
        case.shot([pixel_word([EDGE_TIME])], count=1)
    passed = case.event()
    case.shot(dark_shot(), signals={SHOT_PIXELS - 1: passed})
    case.host_wait(passed)
    assert case.read(STATUS) == SHORT_SHOT

    # a lone line error, cleared two ring_clk edges after its set
    case.write(STATUS, SHORT_SHOT)
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(CLEAR_AFTER_SET_PAUSES[case.core_ps])
    case.shot(dark_shot(), line_errors={COLUMNS})
    case.write(STATUS, LINE_ERROR)
    assert case.read(STATUS) == 0

    # and one more in the next shot, which must set the bit again
    go = case.event()
    case.host_signal(go)
    case.sensor_wait(go)
    case.ts_wait(100)
    passed = case.event()
    case.shot(dark_shot(), line_errors={COLUMNS}, signals={SHOT_PIXELS - 1: passed})
    case.host_wait(passed)
    assert case.read(STATUS) == LINE_ERROR
    case.host_end()
    case.sensor_end()


CASES = (
    workload_room_scene,
    capacity_ts_115mhz,
    reset_pin_mid_shot,
    sensor_hold_mid_shot,
    core_hold_after_bist,
    short_last_shot_and_readout_drop,
    bist_mid_shot_and_after_shot_start,
    settings_mid_shot_and_edges,
    early_end_cancellation,
    vote_count_255,
    ring_registers,
    status_clear_and_reset_edges,
)

# reasons for frames that are only counted; none is needed at present, because every frame cut by
# a reset is abandoned without output and every cut that leaves a frame was made independent of
# where the bench timing puts it
LOOSE = {}


def build(function, core_ps=CORE_PS):
    """Run a case in every variant; a frame whose content differs between variants must be loose."""
    name = function.__name__
    variants = [Case(name, 0, core_ps)]
    function(variants[0])
    if variants[0].varied:
        for variant in range(1, VARIANTS):
            variants.append(Case(name, variant, core_ps))
            function(variants[-1])
    base = variants[0]
    base.check_setting_writes()
    for other in variants[1:]:
        assert other.sensor_words == base.sensor_words, f"{name}: sensor program varies"
        assert other.host_words == base.host_words, f"{name}: host program or a read varies"
        assert len(other.chip.frames) == len(base.chip.frames), f"{name}: frame count varies"
    loose = LOOSE.get(name, {})
    exact = []
    for index, frame in enumerate(base.chip.frames):
        same = all(other.chip.frames[index] == frame for other in variants[1:])
        if not same and index not in loose:
            raise ValueError(f"{name}: frame {index} depends on bench timing")
        exact.append(same and index not in loose)
    return base, exact


def hex_lines(words, width):
    return "".join(f"{word:0{width}x}\n" for word in words)


def write_case(directory, case, exact):
    table = []
    expectations = []
    for index, frame in enumerate(case.chip.frames):
        if exact[index]:
            expectations.append(op(EXPECT_FRAME, len(table)))
            table.append(frame)
        else:
            expectations.append(op(EXPECT_FRAME, 1 << 16))
    host = case.host_words[:1] + expectations + case.host_words[1:]
    with open(os.path.join(directory, f"{case.name}.sensor.hex"), "w") as file:
        file.write(hex_lines([op(SIZE, len(case.sensor_words))] + case.sensor_words, 16))
    with open(os.path.join(directory, f"{case.name}.host.hex"), "w") as file:
        file.write(hex_lines([op(SIZE, len(host))] + host, 16))
    lines = [len(table)] + [(bin_ << 8) | count for frame in table for bin_, count in frame]
    with open(os.path.join(directory, f"{case.name}.frames.hex"), "w") as file:
        file.write(hex_lines(lines, 4))


def case_comment(function, core_ps=CORE_PS):
    """The comment block at the top of a case function, as one sentence run."""
    source = inspect.getsource(function).splitlines()[1:]
    text = []
    for line in source:
        line = line.strip()
        if not line.startswith("#"):
            break
        text.append(line[1:].strip())

    # capacity_ts_115mhz runs ts_clk at the rated core period, which its comment gives for 115 MHz
    return " ".join(text).replace("ts_clk 115 MHz", f"ts_clk {1e6 / core_ps:.4g} MHz")


README_HEAD = """Generated by tests/gen_cases.py from the reference model in model/binturong_model.py; do not edit.

{opening}

| case | covers | frames | clk_core cycles |
|---|---|---|---|
"""

README_TAIL = """
## Access in the first cycle after a reset

Edges are counted from the rise of rst_n, or from the ring_clk edge that writes the CONTROL bit
to 0, as edge 1, 2 and so on of the port's own clock. The reset synchronizer of a domain releases
at edge 2. The register ring takes a frame from edge 3. Capture takes a shot start only from
ts_clk edge 6, because it refuses for four cycles after its own reset, and only from the second
ts_clk edge after the core stops refusing. After rst_n and CORE_HOLD the core clears its memories
and refuses until clk_core edge 520.

| reset | port | access | outcome | case |
|---|---|---|---|---|
| rst_n | register ring | the RING_WRITE that directly follows RESET, with its first bit sampled at ring_clk edge 3 (strobe low at edges 1 and 2) | the write is taken, the frame begins at that edge | reset_pin_mid_shot, status_clear_and_reset_edges (a BIST START) |
| rst_n | register ring | the reads of BIST and BIST_FAIL after that write, with an injected BIST's result set before the reset in mid-shot | both read 0 | reset_pin_mid_shot |
| rst_n | sensor | after SENSOR_CORE_EDGE 520 0, a plain BEAT at the last ts_clk edge before clk_core edge 520, a BEAT with ts_shot_start at the first edge after it and pixel (0,0) with beat 0 at the second | both lone beats are dropped (DROPPED reads 1), and the shot is taken | status_clear_and_reset_edges |
| rst_n | depth bus | every reset of every case, the power-up one included | depth_clk toggles before clk_core edge 4, so within 3 core cycles (a bench check) | all |
| SENSOR_HOLD | sensor | ts_clk is stopped across the release. TS_PERIOD restarts it (edge 1), two SENSOR_WAIT cycles follow, then a plain BEAT at edge 4, a BEAT with ts_shot_start at edge 5 and pixel (0,0) with beat 0 at edge 6 | both lone beats are dropped (DROPPED reads 1), and the shot is taken and ends the running frame | sensor_hold_mid_shot |
| SENSOR_HOLD | register ring | the read of DROPPED that directly follows the write that clears the hold | DROPPED reads 1 | sensor_hold_mid_shot |
| SENSOR_HOLD | register ring | the read of BIST that directly follows the write that clears the hold, set and cleared while a BIST runs after an injected one | BUSY 1, DONE 0 and FAIL 1, and BIST_FAIL reads 0x7FF, so the hold changes neither the test nor the held result | bist_mid_shot_and_after_shot_start |
| SENSOR_HOLD | depth bus | the hold and its release | depth_clk never misses a toggle (a bench check) | sensor_hold_mid_shot |
| CORE_HOLD | sensor | as for SENSOR_HOLD, but pixel (0,0) follows four SENSOR_WAIT cycles, so that beat 0 is at edge 6 | the shot is refused, because the core is still clearing its memories; the frame opens with the next shot start | core_hold_after_bist |
| CORE_HOLD | sensor | as for rst_n, with clk_core edges counted from the write that clears the hold | as for rst_n, and the shot makes an exact frame | status_clear_and_reset_edges |
| CORE_HOLD | register ring | the read of STATUS and BIST after the write that clears the hold | no event and no BIST is reported | core_hold_after_bist |
| CORE_HOLD | register ring | a BIST START that directly follows the write that clears the hold | the start waits for the clear (BUSY 0) and the BIST runs when it ends | status_clear_and_reset_edges |
| CORE_HOLD | register ring | the read of BIST that directly follows the write that clears a hold set in mid-BIST, with a START written while held | BUSY and DONE read 0, and no BIST follows | bist_mid_shot_and_after_shot_start |
| CORE_HOLD | depth bus | as for rst_n | as for rst_n | all that use CORE_HOLD |

The cases rely on these testbench behaviours: WAIT_EVENT returns while ts_clk is stopped, RING_CUT
sends a write frame, a PIXEL with an event sets it after its beat 1, and CORE_PERIOD applies from
the next clk_core cycle, so the cycle running when it is given ends at the old period.
SENSOR_CORE_EDGE returns so that the next beat is sampled at the given ts_clk edge, counted from
the given clk_core edge after the end of the last core reset (edge 1 is the first ts_clk edge
after that clk_core edge, edge 0 the last one before it). The bench fails the run if that edge
has passed or lies within 200 ps of the clk_core edge.
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(TESTS, "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--core-ps", type=int, default=CORE_PS,
                        help="rated clk_core period in ps that the cases set and are timed for")
    arguments = parser.parse_args()
    core_ps = arguments.core_ps
    if any(core_ps not in pauses
           for pauses in (RACE_PAUSES, EDGE_PAUSES, STATUS_PAUSES, CLEAR_AFTER_SET_PAUSES)):
        parser.error(f"no pauses were chosen on the RTL for a core period of {core_ps} ps")
    os.makedirs(arguments.out, exist_ok=True)

    rows = []
    total = 0
    frames = 0
    counted = []
    for function in CASES:
        if arguments.only and function.__name__ not in arguments.only:
            continue
        case, exact = build(function, core_ps)
        write_case(arguments.out, case, exact)
        cycles = case.run_cycles()
        total += cycles
        frames += len(exact)
        counted += [f"{case.name} frame {index}" for index, same in enumerate(exact) if not same]
        rows.append(f"| {case.name} | {case_comment(function, core_ps)} | {len(case.chip.frames)} "
                    f"| {cycles:,} |\n")
        print(f"{case.name}: {len(case.chip.frames)} frames, {cycles} core cycles")
    print(f"total: {total} core cycles")
    if not arguments.only:
        with open(os.path.join(arguments.out, "README"), "w") as file:
            if counted:
                compared = ("Frames are compared in full except these, which are only counted: "
                            + ", ".join(counted) + ".")
            else:
                compared = f"All {frames} frames are compared in full."
            opening = textwrap.fill(
                "Each case is one testbench run (+case=NAME) and has three files: NAME.sensor.hex "
                "and NAME.host.hex, the programs of the sensor and host threads, and "
                f"NAME.frames.hex, the depth frames that the model predicts. {compared} The "
                "length is the generator's estimate of the simulated time in clk_core cycles of "
                f"{core_ps / 1000:g} ns, {total:,} cycles for all cases together.", 100)
            file.write(README_HEAD.format(opening=opening) + "".join(rows) + README_TAIL)


if __name__ == "__main__":
    main()
