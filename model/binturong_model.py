NO_HIT = 0x3FF
ALL_ONES = (1 << 40) - 1
ROWS = 48
COLUMNS = 64
SHOT_PIXELS = ROWS * COLUMNS
LAG = 2 * COLUMNS + 2
FLUSH_PIXELS = 130
TIMEOUT_SLOTS = 128
MAX_COUNT = 255

# register map
ID = 0x00
CONTROL = 0x01
WINDOW = 0x02
THRESHOLD = 0x03
SHOTS = 0x04
BIST = 0x05
BIST_FAIL = 0x06
STATUS = 0x07
DROPPED = 0x08
SNAPSHOT = 0x09
SLOTS_LO = 0x0A
SLOTS_HI = 0x0B
PIXELS_LO = 0x0C
PIXELS_HI = 0x0D

REGISTER_NAMES = {
    ID: "ID", CONTROL: "CONTROL", WINDOW: "WINDOW", THRESHOLD: "THRESHOLD", SHOTS: "SHOTS",
    BIST: "BIST", BIST_FAIL: "BIST_FAIL", STATUS: "STATUS", DROPPED: "DROPPED",
    SNAPSHOT: "SNAPSHOT", SLOTS_LO: "SLOTS_LO", SLOTS_HI: "SLOTS_HI", PIXELS_LO: "PIXELS_LO",
    PIXELS_HI: "PIXELS_HI",
}

CHIP_ID = 0xB1D2
SENSOR_HOLD = 0x1
CORE_HOLD = 0x2
BIST_START = 0x1
BIST_INJECT = 0x2
BIST_BUSY = 0x1
BIST_DONE = 0x2
BIST_FAILED = 0x4
BIST_INJECTED = 0x8
ALL_MACROS = 0x7FF
SHORT_SHOT = 0x1
OVERRUN = 0x2
LINE_ERROR = 0x4

WINDOW_RESET = 8
THRESHOLD_RESET = 4
SHOTS_RESET = 8


def pixel_word(times):
    word = 0
    for k in range(4):
        time = times[k] if k < len(times) else NO_HIT
        word |= (time & NO_HIT) << (10 * k)
    return word


def pixel_hits(word):
    return [(word >> (10 * k)) & NO_HIT for k in range(4)]


def strongest_hit(centre, neighbours, window):
    """(time, count) of the hit the scorer keeps, or None for a pixel without a valid hit."""
    others = [time for word in neighbours for time in pixel_hits(word) if time != NO_HIT]
    best = None
    for time in pixel_hits(centre):
        if time == NO_HIT:
            continue
        count = sum(1 for other in others if abs(time - other) <= window)
        if best is None or count > best[1]:
            best = (time, count)
    return best


def vote_bin(centre, neighbours, window, threshold):
    best = strongest_hit(centre, neighbours, window)
    if best is None or best[1] < threshold:
        return None
    return best[0] >> 2


def update_candidates(candidates, bin_):
    candidates = list(candidates)
    for index, (bin_held, count) in enumerate(candidates):
        if count != 0 and bin_held == bin_:
            candidates[index] = (bin_held, min(count + 1, MAX_COUNT))
            return candidates
    weakest = min(range(4), key=lambda index: (candidates[index][1], index))
    candidates[weakest] = (bin_, 1)
    return candidates


def leading_candidate(candidates):
    best = max(range(4), key=lambda index: (candidates[index][1], -index))
    return candidates[best]


def pack_candidates(candidates):
    return sum(((bin_ << 8) | count) << (16 * index)
               for index, (bin_, count) in enumerate(candidates))


def unpack_candidates(word):
    return [((word >> (16 * index + 8)) & 0xFF, (word >> (16 * index)) & 0xFF)
            for index in range(4)]


EMPTY_WORD = [(0, 0)] * 4


class VoteMemory:

    def __init__(self):
        self.clear()

    def clear(self):
        self.words = [[EMPTY_WORD] * COLUMNS for _ in range(ROWS)]

    def vote(self, row, column, bin_):
        self.words[row][column] = update_candidates(self.words[row][column], bin_)

    def read_out(self):
        frame = [leading_candidate(self.words[row][column])
                 for row in range(ROWS) for column in range(COLUMNS)]
        self.clear()
        return frame


class PixelPath:
    """Line buffer, window, centre position, cancellation and scorer, one call per pix_valid.

    Each window column is four line-buffer words and the new pixel, so in an unbroken stream the
    centre (column 2, row 2) is the pixel input 130 pixels earlier.
    """

    def __init__(self, votes, window, threshold):
        self.votes = votes
        self.reset(window, threshold)

    def reset(self, window, threshold):
        self.clear_line_buffer()
        self.rotation = 0
        self.centre_row = 0
        self.centre_column = 0
        self.pending = (window, threshold)
        self.active = (window, threshold)
        self.clear_window()

    def clear_line_buffer(self):
        self.line_buffer = [[(0, 0)] * COLUMNS for _ in range(5)]

    def clear_window(self):
        self.columns = [[(ALL_ONES, 0)] * 5 for _ in range(5)]
        self.starts_in_flight = 0
        self.cancel_remaining = 1

    def load(self, window, threshold):
        self.pending = (window, threshold)

    def early_end(self):
        # comes after the last pixel of the ended shot and before the start pixel that may have
        # ended it, so that start is not in flight yet and its pixel (0,0) votes
        self.cancel_remaining = self.starts_in_flight + 1

    def push(self, data, start, column):
        # line buffer: rows r-4 .. r-1 from the other four macros
        if column == 0:
            self.rotation = (self.rotation + 1) % 5
        window_column = [self.line_buffer[(self.rotation + offset) % 5][column]
                         for offset in range(1, 5)]
        window_column.append((data, start))
        self.line_buffer[self.rotation][column] = (data, start)
        self.columns = self.columns[1:] + [window_column]
        if start:
            self.starts_in_flight += 1

        # centre arrives
        centre, centre_start = self.columns[2][2]
        if centre_start:
            self.starts_in_flight -= 1
            self.centre_row = 0
            self.centre_column = 0
            self.active = self.pending
            if self.cancel_remaining:
                self.cancel_remaining -= 1
        else:
            self.centre_column += 1
            if self.centre_column == COLUMNS:
                self.centre_column = 0
                self.centre_row = (self.centre_row + 1) % ROWS
        if self.cancel_remaining:
            return

        # masked neighbours and vote
        neighbours = []
        for row_offset in range(-2, 3):
            for column_offset in range(-2, 3):
                if row_offset == 0 and column_offset == 0:
                    continue
                row = self.centre_row + row_offset
                column_at = self.centre_column + column_offset
                if 0 <= row < ROWS and 0 <= column_at < COLUMNS:
                    neighbours.append(self.columns[2 + column_offset][2 + row_offset][0])
                else:
                    neighbours.append(ALL_ONES)
        window, threshold = self.active
        bin_ = vote_bin(centre, neighbours, window, threshold)
        if bin_ is not None:
            self.votes.vote(self.centre_row, self.centre_column, bin_)


class BinturongChip:
    """The chip at its pins, one call per sensor pixel, ring frame or long idle gap.

    Time is not modelled. The caller says when a refusal is over (resume), when the sensor side
    has settled after its own reset (sensor_settled), when a BIST has run (finish_bist) and when
    the FIFO has been empty for a stretch (fifo_idle).
    """

    def __init__(self):
        self.frames = []
        self.votes = VoteMemory()
        self.path = PixelPath(self.votes, WINDOW_RESET, THRESHOLD_RESET)
        self.power_on_reset()

    # resets

    def power_on_reset(self):
        self.control = 0
        self.window = WINDOW_RESET
        self.threshold = THRESHOLD_RESET
        self.shots = SHOTS_RESET
        self.inject = 0
        self.status = 0
        self.snapshot = (0, 0)
        self._reset_sensor_side()
        self._reset_core()
        self.core_state = "clear"

    def _reset_sensor_side(self):
        self.capture = "discard"
        self.half_pixel = None
        self.beat_parity = 0
        self.dropped = 0
        self.settling = True

    def _reset_core(self):
        self.core_state = "held"
        self.votes.clear()
        self.path.reset(self.window, self.threshold)
        self.slots = 0
        self.pixels = 0
        self.bist_requested = False
        self.bist_busy = False
        self.bist_done = False
        self.bist_fail = 0
        self.unseen_result = None
        self._abandon_frame()

    def _abandon_frame(self):
        self.shot_active = False
        self.shots_ended = 0
        self.frame_shots = None
        self.row = 0
        self.column = 0

    @property
    def sensor_held(self):
        return bool(self.control & (SENSOR_HOLD | CORE_HOLD))

    @property
    def refusing(self):
        return self.core_state != "run"

    def _refuse(self, state):
        self.core_state = state
        self.capture = "discard"
        self.half_pixel = None
        self.beat_parity = 0

    # sensor side

    def sensor_settled(self):
        """Capture has seen four ts_clk cycles since the sensor-side reset ended."""
        self.settling = False

    def sensor_beat(self, data, shot_start=False, line_start=False):
        if self.sensor_held:
            return
        if self.capture == "discard":
            if shot_start and not self.refusing and not self.settling:
                self.capture = "capture"
                self.beat_parity = 0
                self.half_pixel = (data, shot_start, line_start)
            else:
                self.beat_parity ^= 1
                if self.beat_parity == 0:
                    self.dropped = (self.dropped + 1) & 0xFFFF
            return

        # a shot start always opens a pixel, so a half pixel before it is lost
        if shot_start or self.half_pixel is None:
            self.half_pixel = (data, shot_start, line_start)
            return
        low, shot_flag, line_flag = self.half_pixel
        self.half_pixel = None
        self._pop(bool(shot_flag), bool(line_flag), (data << 20) | low)

    def sensor_pixel(self, word, shot_start=False, line_start=False, overrun=False):
        """Two beats. With overrun the completed pixel finds the FIFO full."""
        captured = self.capture == "capture" or (shot_start and not self.refusing
                                                 and not self.settling)
        if overrun and captured and not self.sensor_held:
            self.half_pixel = None
            self.dropped = (self.dropped + 1) & 0xFFFF
            self.status |= OVERRUN
            self.capture = "discard"
            self.beat_parity = 0
            return
        self.sensor_beat(word & 0xFFFFF, shot_start, line_start)
        self.sensor_beat(word >> 20)

    # frame control

    def _pop(self, shot_flag, line_flag, data):
        if self.core_state != "run":
            return
        self.slots += 1
        self.pixels += 1

        if shot_flag:
            if self.shot_active and self._end_shot(early=True):
                return
            self._start_shot(line_flag, data)
            return
        if not self.shot_active:
            return

        self.column += 1
        if self.column == COLUMNS:
            self.column = 0
            self.row += 1
        if line_flag != (self.column == 0):
            self.status |= LINE_ERROR
        self.path.push(data, 0, self.column)
        if self.row * COLUMNS + self.column == SHOT_PIXELS - 1:
            self._end_shot(early=False)

    def _start_shot(self, line_flag, data):
        self.path.load(self.window, self.threshold)
        if self.frame_shots is None:
            self.frame_shots = max(self.shots, 1)
        self.shot_active = True
        self.row = 0
        self.column = 0
        if not line_flag:
            self.status |= LINE_ERROR
        self.path.push(data, 1, 0)

    def _end_shot(self, early):
        """True when the shot was the frame's last one."""
        self.shot_active = False
        self.shots_ended += 1
        if early:
            self.status |= SHORT_SHOT
            self.path.early_end()
        if self.shots_ended < self.frame_shots:
            return False
        self._end_frame()
        return True

    def _end_frame(self):
        self._refuse("readout")
        for _ in range(FLUSH_PIXELS):
            self.column = (self.column + 1) % COLUMNS
            self.path.push(ALL_ONES, 0, self.column)

        # the flush writes only two columns of its last line-buffer row and leaves the others
        # five rows old, so nothing votes until the next shot's pixel (0,0) is the centre
        self.path.clear_window()
        self.frames.append(self.votes.read_out())
        self._abandon_frame()

    def fifo_idle(self, core_cycles):
        """The FIFO stays empty for this many core cycles."""
        if self.core_state == "run" and self.shot_active and core_cycles >= 2 * TIMEOUT_SLOTS:
            self._end_shot(early=True)

    def resume(self):
        """End of a refusal: readout, CLEAR or BIST over and the sensor side discarding."""
        assert self.core_state in ("readout", "clear", "resume"), self.core_state
        self.core_state = "run"

        # with ts_clk running, a refusal outlasts the sensor side's four cycles of settling
        self.settling = False
        self._abandon_frame()
        self._take_bist()

    # memory BIST

    def _take_bist(self):
        if self.core_state != "run" or not self.bist_requested:
            return
        self.bist_requested = False
        self._refuse("bist")
        self._abandon_frame()
        self.path.clear_window()
        self.path.clear_line_buffer()
        self.votes.clear()
        self.bist_busy = True
        self.bist_result = ALL_MACROS if self.inject else 0

    def finish_bist(self):
        assert self.core_state == "bist"

        # a start held during the test runs straight after it, and the ring may see BUSY stay
        # high across both, so until the second ends the first result may never be shown and
        # DONE, cleared by the write of that start, may still read 0
        self.unseen_result = (self.bist_done, self.bist_fail) if self.bist_requested else None
        self.bist_busy = False
        self.bist_done = True
        self.bist_fail = self.bist_result
        self.core_state = "resume"

    # register ring

    def reset(self):
        """rst_n: the ring, the core and the sensor side."""
        self.power_on_reset()

    def ring_cut(self, address, data, bits):
        """A frame cut short before its 24th bit changes nothing."""
        assert bits < 24

    def ring_write(self, address, data):
        if address == CONTROL:
            self._write_control(data & 0x3)
        elif address == WINDOW:
            self.window = data & 0x3FF
        elif address == THRESHOLD:
            self.threshold = data & 0x7F
        elif address == SHOTS:
            self.shots = data & 0xFF
        elif address == BIST:
            self.inject = (data >> 1) & 1
            # a START at the edge where the ring sees BUSY fall is given after finish_bist, so
            # FAIL takes the ended test's result and DONE waits for the test asked for
            if data & BIST_START and not self.control & CORE_HOLD:
                self.bist_done = False
                self.bist_requested = True
                self._take_bist()
        elif address == STATUS:
            self.status &= ~data & 0x7
        elif address == SNAPSHOT:
            if data & 1 and not self.control & CORE_HOLD:
                self.snapshot = (self.slots, self.pixels)
                self.slots = 0
                self.pixels = 0

    def _write_control(self, control):
        previous = self.control
        self.control = control
        if control & CORE_HOLD and not previous & CORE_HOLD:
            self._reset_core()
        if self.sensor_held:
            self._reset_sensor_side()
        if previous & CORE_HOLD and not control & CORE_HOLD:
            self._reset_core()
            self.core_state = "clear"

    def uncertain_bits(self, address):
        """Bits of a register whose value the specification leaves open at this point."""
        if self.unseen_result is None:
            return 0
        done, fail = self.unseen_result
        if address == BIST:
            return ((BIST_DONE if done != self.bist_done else 0)
                    | (BIST_FAILED if bool(fail) != bool(self.bist_fail) else 0))
        if address == BIST_FAIL:
            return fail ^ self.bist_fail
        return 0

    def ring_read(self, address):
        if address == ID:
            return CHIP_ID
        if address == CONTROL:
            return self.control
        if address == WINDOW:
            return self.window
        if address == THRESHOLD:
            return self.threshold
        if address == SHOTS:
            return self.shots
        if address == BIST:
            return ((BIST_BUSY if self.bist_busy else 0) | (BIST_DONE if self.bist_done else 0)
                    | (BIST_FAILED if self.bist_fail else 0) | (BIST_INJECTED if self.inject else 0))
        if address == BIST_FAIL:
            return self.bist_fail
        if address == STATUS:
            return self.status
        if address == DROPPED:
            return self.dropped
        if address == SLOTS_LO:
            return self.snapshot[0] & 0xFFFF
        if address == SLOTS_HI:
            return (self.snapshot[0] >> 16) & 0xFFFF
        if address == PIXELS_LO:
            return self.snapshot[1] & 0xFFFF
        if address == PIXELS_HI:
            return (self.snapshot[1] >> 16) & 0xFFFF
        return 0
