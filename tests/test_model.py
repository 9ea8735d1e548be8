import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from binturong_model import (  # noqa: E402
    ALL_MACROS, ALL_ONES, BIST, BIST_BUSY, BIST_DONE, BIST_FAIL, BIST_FAILED, BIST_INJECT,
    BIST_INJECTED, BIST_START, COLUMNS, CONTROL, CORE_HOLD, DROPPED, ID, LINE_ERROR, NO_HIT,
    OVERRUN, SENSOR_HOLD, SHORT_SHOT, SHOT_PIXELS, SHOTS, SLOTS_LO, SNAPSHOT, STATUS, THRESHOLD,
    WINDOW,
    BinturongChip, PixelPath, VoteMemory,
    leading_candidate, pack_candidates, pixel_word, strongest_hit, unpack_candidates,
    update_candidates, vote_bin,
)

DARK = pixel_word([])


def run_shots(shots, settings, lengths=None):
    """Feed whole or cut shots back to back; a shorter one is ended by the next shot start."""
    chip = BinturongChip()
    for address, data in settings:
        chip.ring_write(address, data)
    chip.resume()
    lengths = lengths or [SHOT_PIXELS] * len(shots)
    for words, length in zip(shots, lengths):
        for index in range(length):
            chip.sensor_pixel(words[index], index == 0, index % COLUMNS == 0)
    chip.fifo_idle(1000)
    return chip


def image(function):
    return [pixel_word(function(index // COLUMNS, index % COLUMNS)) for index in range(SHOT_PIXELS)]


def test_centre_with_known_neighbours():
    # hit 100 matches the five 103s; hit 200 matches 198 twice (205 is outside window 4)
    centre = pixel_word([100, 200])
    neighbours = [pixel_word([103])] * 5 + [pixel_word([198, 205])] * 2 + [DARK] * 17
    assert strongest_hit(centre, neighbours, 4) == (100, 5)
    assert vote_bin(centre, neighbours, 4, 5) == 25
    assert vote_bin(centre, neighbours, 4, 6) is None

    # equal counts keep the lower hit index
    assert strongest_hit(pixel_word([300, 100]), [pixel_word([100, 300])] * 24, 0) == (300, 24)


def test_threshold_zero_never_votes_for_a_dark_pixel():
    assert vote_bin(DARK, [pixel_word([50])] * 24, 1023, 0) is None
    assert vote_bin(pixel_word([NO_HIT - 1]), [DARK] * 24, 8, 0) == 255


def test_vote_word_update_sequence():
    word = [(0, 0)] * 4
    for bin_ in (7, 9, 7, 3, 5):
        word = update_candidates(word, bin_)
    assert word == [(7, 2), (9, 1), (3, 1), (5, 1)]

    # a new bin replaces the weakest, the lowest index among equal counts
    word = update_candidates(word, 11)
    assert word == [(7, 2), (11, 1), (3, 1), (5, 1)]
    word = update_candidates(word, 3)
    assert leading_candidate(word) == (7, 2)
    assert pack_candidates(word) == 0x0501_0302_0B01_0702
    assert unpack_candidates(0x0501_0302_0B01_0702) == word

    # saturation
    word = [(7, 254), (0, 0), (0, 0), (0, 0)]
    word = update_candidates(update_candidates(word, 7), 7)
    assert word[0] == (7, 255)
    assert leading_candidate([(0, 0)] * 4) == (0, 0)


def test_centre_lags_input_by_130_pixels():
    path = PixelPath(VoteMemory(), 8, 4)
    path.push(ALL_ONES, 1, 0)
    path.load(5, 6)
    for index in range(1, 130):
        path.push(ALL_ONES, 0, index % COLUMNS)
    assert path.active == (8, 4)
    path.push(ALL_ONES, 0, 130 % COLUMNS)
    assert path.active == (5, 6)
    assert (path.centre_row, path.centre_column) == (0, 0)


def test_early_end_cancels_pending_centres():
    # shot A (bin 100) is cut after 200 pixels by shot B (bin 150): A's centres 0 to 69 have
    # reached the centre by then and vote, the 130 still pending are cancelled, B votes in full
    first = image(lambda row, column: [400])
    second = image(lambda row, column: [600])
    chip = run_shots([first, second], [(SHOTS, 2), (WINDOW, 1023), (THRESHOLD, 1)], [200, SHOT_PIXELS])
    frame = chip.frames[0]
    assert frame[69] == (100, 1)
    assert frame[70] == (150, 1)
    assert frame[SHOT_PIXELS - 1] == (150, 1)
    assert chip.status == SHORT_SHOT


def test_short_shot_cancels_previous_tail():
    # a 60-pixel shot after a complete one cancels the complete shot's last 70 centres as well
    full = image(lambda row, column: [400])
    chip = run_shots([full, full, full], [(SHOTS, 3), (WINDOW, 1023), (THRESHOLD, 1)],
                     [SHOT_PIXELS, 60, SHOT_PIXELS])
    frame = chip.frames[0]
    assert frame[SHOT_PIXELS - 71] == (100, 2)
    assert frame[SHOT_PIXELS - 70] == (100, 1)


def test_masking_at_a_corner():
    # the previous shot's bottom rows hold 700 everywhere; without the mask they would outvote
    # the 400s around pixel (0,0) of the next shot
    first = image(lambda row, column: [700] if row >= 45 else [])
    second = image(lambda row, column: ([400, 700] if (row, column) == (0, 0)
                                        else [400] if row <= 2 and column <= 2 else []))
    chip = run_shots([first, second], [(SHOTS, 2), (WINDOW, 8), (THRESHOLD, 1)])
    frame = chip.frames[0]
    assert frame[0] == (100, 1)
    assert frame[SHOT_PIXELS - 1] == (175, 1)


def test_settings_apply_when_next_shot_reaches_centre():
    # THRESHOLD 127 written during shot A: A's last 130 centres still score with threshold 1,
    # and shot B votes nowhere
    chip = BinturongChip()
    for address, data in ((SHOTS, 2), (WINDOW, 1023), (THRESHOLD, 1)):
        chip.ring_write(address, data)
    chip.resume()
    for shot in range(2):
        for index in range(SHOT_PIXELS):
            chip.sensor_pixel(pixel_word([400]), index == 0, index % COLUMNS == 0)
            if shot == 0 and index == 640:
                chip.ring_write(THRESHOLD, 127)
    frame = chip.frames[0]
    assert frame[SHOT_PIXELS - 1] == (100, 1)
    assert frame[SHOT_PIXELS - 130] == (100, 1)
    assert all(count <= 1 for _, count in frame)


def test_line_error_and_status_write_one_to_clear():
    chip = BinturongChip()
    chip.resume()
    chip.sensor_pixel(DARK, shot_start=True, line_start=True)
    chip.sensor_pixel(DARK, line_start=True)
    assert chip.ring_read(STATUS) == LINE_ERROR
    chip.ring_cut(STATUS, LINE_ERROR, 23)
    chip.ring_write(STATUS, SHORT_SHOT)
    assert chip.ring_read(STATUS) == LINE_ERROR
    chip.ring_write(STATUS, LINE_ERROR)
    assert chip.ring_read(STATUS) == 0


def test_injected_bist_then_core_hold():
    chip = BinturongChip()
    chip.resume()
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    chip.finish_bist()
    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    assert chip.ring_read(BIST_FAIL) == ALL_MACROS

    # the core reset clears the outcome, and the start toggle left at 1 starts no BIST
    chip.ring_write(CONTROL, CORE_HOLD)
    chip.ring_write(CONTROL, 0)
    chip.resume()
    assert chip.ring_read(BIST) == BIST_INJECTED
    assert chip.ring_read(BIST_FAIL) == 0
    assert chip.core_state == "run"


def test_frame_end_cancels_until_next_shot_start():
    # the flush fills only two columns of its last line-buffer row, so without the cancellation
    # the next frame's first centres would read row 45 of the previous frame and vote
    chip = BinturongChip()
    for address, data in ((SHOTS, 1), (WINDOW, 8), (THRESHOLD, 0)):
        chip.ring_write(address, data)
    chip.resume()
    shots = (image(lambda row, column: [400] if row == 45 else []),
             image(lambda row, column: [600] if row == 2 else []))
    for words in shots:
        for index in range(SHOT_PIXELS):
            chip.sensor_pixel(words[index], index == 0, index % COLUMNS == 0)
        chip.resume()
    first, second = chip.frames
    assert all(first[45 * COLUMNS + column] == (100, 1) for column in range(COLUMNS))
    assert all(second[2 * COLUMNS + column] == (150, 1) for column in range(COLUMNS))
    assert sum(1 for _, count in second if count) == COLUMNS


def test_shot_start_refused_while_the_sensor_side_settles():
    chip = BinturongChip()
    chip.resume()
    chip.ring_write(CONTROL, SENSOR_HOLD)
    chip.ring_write(CONTROL, 0)
    chip.sensor_beat(0x5A5A5)
    chip.sensor_beat(0x12345, shot_start=True, line_start=True)
    assert chip.ring_read(DROPPED) == 1 and chip.pixels == 0
    chip.sensor_settled()
    chip.sensor_pixel(DARK, shot_start=True, line_start=True)
    assert chip.pixels == 1 and chip.shot_active


def test_status_write_one_to_clear_against_an_overrun():
    # the model takes requests in the order the chip resolves them: a W1C at the edge of the
    # event comes first, so the bit stays set, and a W1C an edge later clears it
    chip = BinturongChip()
    chip.resume()
    chip.ring_write(STATUS, OVERRUN)
    chip.sensor_pixel(DARK, shot_start=True, line_start=True, overrun=True)
    assert chip.ring_read(STATUS) == OVERRUN and chip.ring_read(DROPPED) == 1
    chip.sensor_pixel(DARK, shot_start=True, line_start=True, overrun=True)
    chip.ring_write(STATUS, OVERRUN)
    assert chip.ring_read(STATUS) == 0


def test_bist_start_waits_for_the_clear_after_a_reset():
    chip = BinturongChip()
    chip.resume()
    chip.reset()
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == 0 and chip.core_state == "clear"
    chip.resume()
    assert chip.ring_read(BIST) == BIST_BUSY
    chip.finish_bist()
    assert chip.ring_read(BIST) == BIST_DONE and chip.ring_read(BIST_FAIL) == 0
    chip.resume()

    chip.ring_write(CONTROL, CORE_HOLD)
    chip.ring_write(CONTROL, 0)
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == 0
    chip.resume()
    assert chip.ring_read(BIST) == BIST_BUSY and chip.core_state == "bist"


def send(chip, words, first=0, count=None):
    count = len(words) - first if count is None else count
    for index in range(first, first + count):
        chip.sensor_pixel(words[index], index == 0, index % COLUMNS == 0)


def test_bist_start_waits_for_readout_and_for_a_running_bist():
    chip = BinturongChip()
    chip.ring_write(SHOTS, 1)
    chip.resume()
    send(chip, image(lambda row, column: [400]))
    assert chip.core_state == "readout" and len(chip.frames) == 1
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    assert chip.ring_read(BIST) == BIST_INJECTED
    chip.resume()
    assert chip.ring_read(BIST) == BIST_BUSY | BIST_INJECTED

    # the held start runs next, and the first result may stay unseen until the second ends
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    chip.finish_bist()
    chip.resume()
    assert chip.core_state == "bist"
    assert chip.uncertain_bits(BIST) == BIST_DONE | BIST_FAILED
    assert chip.uncertain_bits(BIST_FAIL) == ALL_MACROS
    chip.finish_bist()
    assert chip.uncertain_bits(BIST) == 0
    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    chip.resume()
    assert chip.core_state == "run"


def test_core_hold_stops_a_bist_and_ignores_starts_and_snapshots():
    chip = BinturongChip()
    chip.ring_write(SHOTS, 1)
    chip.resume()
    send(chip, image(lambda row, column: [400]), count=100)
    chip.ring_write(SNAPSHOT, 1)
    assert chip.ring_read(SLOTS_LO) == 100
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    chip.finish_bist()
    chip.resume()
    chip.ring_write(BIST, 0)
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED

    chip.ring_write(CONTROL, CORE_HOLD)
    assert chip.ring_read(BIST) == 0 and chip.ring_read(BIST_FAIL) == 0
    chip.ring_write(BIST, BIST_START)
    chip.ring_write(SNAPSHOT, 1)
    chip.ring_write(CONTROL, 0)
    chip.resume()
    assert chip.core_state == "run" and chip.ring_read(BIST) == 0
    assert chip.ring_read(SLOTS_LO) == 100


def test_overrun_on_the_shot_start_pixel():
    # the shot start is lost with the pixels after it, the running shot ends by the timeout,
    # and the next shot start is taken
    chip = BinturongChip()
    chip.ring_write(SHOTS, 2)
    chip.resume()
    first = image(lambda row, column: [400])
    send(chip, first, count=300)
    chip.sensor_pixel(first[0], shot_start=True, line_start=True, overrun=True)
    send(chip, first, first=1, count=9)
    assert chip.ring_read(STATUS) == OVERRUN and chip.ring_read(DROPPED) == 10
    assert chip.pixels == 300 and chip.shot_active
    chip.fifo_idle(1000)
    assert chip.ring_read(STATUS) == OVERRUN | SHORT_SHOT and not chip.shot_active
    send(chip, image(lambda row, column: [600]))
    frame = chip.frames[0]
    assert frame[169] == (100, 1) and frame[170] == (150, 1)


def test_shot_start_against_timeout_gives_one_result():
    # the shot start may come in the slot before the timeout or after it
    frames = []
    for timeout_first in (False, True):
        chip = BinturongChip()
        chip.ring_write(SHOTS, 2)
        chip.resume()
        send(chip, image(lambda row, column: [400]), count=400)
        if timeout_first:
            chip.fifo_idle(1000)
        send(chip, image(lambda row, column: [600]))
        assert chip.ring_read(STATUS) == SHORT_SHOT
        frames.append(chip.frames)
    assert frames[0] == frames[1]


def test_id_carries_function_revision():
    chip = BinturongChip()
    assert chip.ring_read(ID) == 0xB1D2
    chip.ring_write(ID, 0)
    assert chip.ring_read(ID) == 0xB1D2


def finished_bist(inject=0):
    chip = BinturongChip()
    chip.resume()
    chip.ring_write(BIST, inject | BIST_START)
    chip.finish_bist()
    chip.resume()
    return chip


def test_start_clears_done_until_its_own_test_ends():
    # FAIL and BIST_FAIL keep the injected result while the clean test runs
    chip = finished_bist(BIST_INJECT)
    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED
    assert chip.ring_read(BIST_FAIL) == ALL_MACROS
    chip.finish_bist()
    assert chip.ring_read(BIST) == BIST_DONE and chip.ring_read(BIST_FAIL) == 0


def test_only_a_start_or_a_core_reset_clears_done():
    chip = finished_bist(BIST_INJECT)
    chip.ring_write(BIST, 0)
    chip.ring_write(SHOTS, 1)
    chip.ring_write(STATUS, SHORT_SHOT)
    chip.ring_write(SNAPSHOT, 1)
    chip.ring_cut(BIST, BIST_START, 23)
    chip.ring_write(CONTROL, SENSOR_HOLD)
    chip.ring_write(CONTROL, 0)
    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED
    assert chip.ring_read(BIST_FAIL) == ALL_MACROS


def test_start_during_a_readout_clears_done_before_busy():
    chip = finished_bist()
    chip.ring_write(SHOTS, 1)
    send(chip, image(lambda row, column: [400]))
    assert chip.core_state == "readout"
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == 0
    chip.resume()
    assert chip.ring_read(BIST) == BIST_BUSY


def test_start_during_a_bist_leaves_done_open_until_the_second_ends():
    chip = finished_bist()
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    assert chip.ring_read(BIST) == BIST_BUSY | BIST_INJECTED

    # DONE rises with the first result if the ring sees BUSY fall between the tests
    chip.finish_bist()
    chip.resume()
    assert chip.uncertain_bits(BIST) == BIST_DONE | BIST_FAILED
    assert chip.ring_read(BIST) & ~chip.uncertain_bits(BIST) == BIST_BUSY | BIST_INJECTED
    chip.finish_bist()
    assert chip.uncertain_bits(BIST) == 0
    assert chip.ring_read(BIST) == BIST_DONE | BIST_FAILED | BIST_INJECTED


def test_start_at_the_end_of_a_bist_leaves_done_low():
    chip = BinturongChip()
    chip.resume()
    chip.ring_write(BIST, BIST_INJECT | BIST_START)
    chip.finish_bist()
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == BIST_FAILED
    assert chip.ring_read(BIST_FAIL) == ALL_MACROS
    chip.resume()
    assert chip.ring_read(BIST) == BIST_BUSY | BIST_FAILED
    chip.finish_bist()
    assert chip.ring_read(BIST) == BIST_DONE and chip.ring_read(BIST_FAIL) == 0


def test_start_while_the_core_is_held_leaves_done_low():
    chip = finished_bist()
    chip.ring_write(CONTROL, CORE_HOLD)
    chip.ring_write(BIST, BIST_START)
    assert chip.ring_read(BIST) == 0 and not chip.bist_requested
    chip.ring_write(CONTROL, 0)
    chip.resume()
    assert chip.core_state == "run" and chip.ring_read(BIST) == 0
