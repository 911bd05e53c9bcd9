"""Strip bank placement and lane schedule"""

LINES = 128
WORDS = 256
PAIRS = 1024
ROWS = 16
COLUMNS = 32
POINTS = 512
ROW_LINES = 8
LANES = 8
ROW_STEPS = 512


def set_bank(word):
    return (word + word // 8) % 8


def bank_address(line, word):
    return 32 * line + word // 8


def bank_partition(bank):
    return bank // 2


def local_bank(bank, strip_set):
    return 2 * strip_set + bank % 2


def lane_column(lane, window):
    return lane + 8 * window


def step_fields(step):
    """Window, line and word of step t of a row."""
    return step // 128, (step // 16) % 8, step % 16


def bank_offset(word_index):
    """f(j): the set bank of lane i at word j is (i + f(j)) mod 8."""
    return word_index - 4 + (word_index + 4) // 8 - 1


def gate_word(step):
    window, _, word_index = step_fields(step)
    return min(64 * window + 52 + word_index, WORDS - 1)


def last_read_step(line):
    return 384 + 16 * line + 15


def release_step(line):
    """Step of the previous row in a set that frees line y of the set."""
    return min(last_read_step(line) + 2, ROW_STEPS - 1)


def word_partition(word):
    return bank_partition(set_bank(word))


def lane_fetch(lane, step):
    """Word, fetched flag, set bank and address of one lane at one step."""
    window, line, word_index = step_fields(step)
    word = 8 * lane_column(lane, window) - 4 + word_index
    fetched = 0 <= word < WORDS
    if not fetched:
        return word, False, None, None
    return word, True, set_bank(word), bank_address(line, word)


def point_of(row, column):
    return 32 * row + column


def point_place(point):
    """Partition, lane, window slot and local point of a global point."""
    row, column = divmod(point, COLUMNS)
    partition = (column % 8) // 2
    lane = column % 2
    window = column // 8
    return partition, lane, window, 8 * row + 2 * window + lane


def global_point(partition, local):
    row, rest = divmod(local, 8)
    window, lane = divmod(rest, 2)
    column = 2 * partition + lane + 8 * window
    return point_of(row, column)
