# ==============================================================================
# fse_model.py
# Bit-exact reference model of the boundary estimator lane
# ==============================================================================

COLUMNS = 64
BINS = 64
BANDS = 4
ROWS = 256
JUMP_CODE = 9
REGISTER_COUNT = 74

# ------------------------------------------------------------------------------
# Lane register index
# ------------------------------------------------------------------------------
GROUND_BASE = 0
OBSTACLE_BASE = 16
TRANS_BASE = 48
ROWS_M1_INDEX = 72
GEOM_INDEX = 73


def default_registers():
    regs = [0] * REGISTER_COUNT

    for i in range(16):
        regs[GROUND_BASE + i] = 16 * i
        regs[OBSTACLE_BASE + i] = 240
        regs[OBSTACLE_BASE + 16 + i] = 240 - 16 * i

    for band in range(BANDS):
        for k in range(5):
            regs[TRANS_BASE + 6 * band + k] = 4 * k * (band + 1)
        regs[TRANS_BASE + 6 * band + 5] = 48 + 16 * band

    regs[ROWS_M1_INDEX] = 255
    regs[GEOM_INDEX] = 0x03
    return regs


def col_shift(regs):
    return regs[GEOM_INDEX] & 3


def bin_shift(regs):
    return (regs[GEOM_INDEX] >> 2) & 3


def rows_m1(regs):
    return regs[ROWS_M1_INDEX]


def trans_cfg_from_registers(regs):
    return list(regs[TRANS_BASE:TRANS_BASE + 6 * BANDS])


def geom_value(column_shift, bin_shift_value):
    return (column_shift & 3) | ((bin_shift_value & 3) << 2)


# ------------------------------------------------------------------------------
# Transition configuration
# ------------------------------------------------------------------------------
def _trans_bytes(trans_cfg):
    """Accepts 24 bytes (byte 6*band+k, k = 5 is JUMP), 4 rows of 6, or the 192-bit word."""
    if isinstance(trans_cfg, int):
        return [(trans_cfg >> (8 * n)) & 0xFF for n in range(6 * BANDS)]
    flat = []
    for item in trans_cfg:
        if isinstance(item, (list, tuple)):
            flat.extend(item)
        else:
            flat.append(item)
    if len(flat) != 6 * BANDS:
        raise ValueError("trans_cfg needs 24 bytes")
    return [value & 0xFF for value in flat]


def trans_cfg_word(trans_cfg):
    word = 0
    for n, value in enumerate(_trans_bytes(trans_cfg)):
        word |= value << (8 * n)
    return word


# ------------------------------------------------------------------------------
# Sample scoring
# ------------------------------------------------------------------------------
def profile_ground(entry):
    return (entry >> 6) & 0x3FF


def profile_tolerance(entry):
    return entry & 7


def profile_entry(ground, tolerance):
    return ((ground & 0x3FF) << 6) | (tolerance & 7)


def sample_bin(disparity, bin_shift_value):
    return 63 - min(63, disparity >> (4 + bin_shift_value))


def score_sample(tdata, entry, regs):
    """Returns (bin, ground cost, obstacle cost) of one sample."""
    disparity = (tdata >> 4) & 0xFFF
    confidence = tdata & 0xF
    ground = profile_ground(entry)
    tolerance = profile_tolerance(entry)

    residual = (disparity >> 2) - ground
    index = min(abs(residual) >> tolerance, 15)
    obstacle_index = (16 if residual > 0 else 0) | index

    ground_likelihood = regs[GROUND_BASE + index]
    obstacle_likelihood = regs[OBSTACLE_BASE + obstacle_index]
    if confidence == 0:
        ground_cost = 0
        obstacle_cost = 0
    else:
        ground_cost = (ground_likelihood * (confidence + 1)) >> 4
        obstacle_cost = (obstacle_likelihood * (confidence + 1)) >> 4

    return sample_bin(disparity, bin_shift(regs)), ground_cost, obstacle_cost


def row_bin(entry, bin_shift_value):
    return 63 - min(63, profile_ground(entry) >> (2 + bin_shift_value))


# ------------------------------------------------------------------------------
# Cost image
# ------------------------------------------------------------------------------
def new_cost_image():
    return [[(0, 0) for _ in range(BINS)] for _ in range(COLUMNS)]


def accumulate(cost_image, column, bin_index, ground_cost, obstacle_cost):
    ground, obstacle = cost_image[column][bin_index]
    cost_image[column][bin_index] = (min(255, ground + ground_cost),
                                     min(255, obstacle + obstacle_cost))


def cost_image_words(cost_image):
    """The 1024 64-bit words: word col*16 + (b >> 2), bin 4*(w % 16) + j at [16j+15:16j]."""
    words = []
    for column in range(COLUMNS):
        for quad in range(BINS // 4):
            word = 0
            for j in range(4):
                ground, obstacle = cost_image[column][4 * quad + j]
                word |= ((obstacle << 8) | ground) << (16 * j)
            words.append(word)
    return words


def cost_image_banks(cost_image):
    """Two banks of 512 words: bank = word address bit 0, row = address >> 1."""
    words = cost_image_words(cost_image)
    return [words[0::2], words[1::2]]


def data_costs(column_entries):
    costs = []
    prefix = 0
    for ground, obstacle in column_entries:
        costs.append(obstacle + prefix)
        prefix += ground
    return costs


# ------------------------------------------------------------------------------
# Viterbi forward pass
# ------------------------------------------------------------------------------
def forward_pass(cost_image, trans_cfg):
    """Returns (path costs per column, backpointer codes per column, MINBIN per column)."""
    trans = _trans_bytes(trans_cfg)
    previous = [0] * BINS
    previous_min = 0
    path_costs = []
    backpointers = []
    min_bins = []

    for column in range(COLUMNS):
        data = data_costs(cost_image[column])
        current = [0] * BINS
        codes = [0] * BINS

        for b in range(BINS):
            band = b >> 4

            # window, ties to the most negative offset
            best = None
            code = 0
            for offset in range(-4, 5):
                j = b + offset
                if j < 0 or j >= BINS:
                    continue
                candidate = previous[j] + trans[6 * band + abs(offset)]
                if best is None or candidate < best:
                    best = candidate
                    code = offset + 4

            # jump wins only when strictly lower
            jump = previous_min + trans[6 * band + 5]
            if jump < best:
                best = jump
                code = JUMP_CODE

            current[b] = data[b] + best - previous_min
            codes[b] = code

        column_min = min(current)
        path_costs.append(current)
        backpointers.append(codes)
        min_bins.append(current.index(column_min))
        previous = current
        previous_min = column_min

    return path_costs, backpointers, min_bins


def backpointer_words(backpointers):
    """The 256 64-bit SRAM words: address c*4 + (b >> 4), code at [4*(b%16)+3:4*(b%16)]."""
    words = []
    for column in range(COLUMNS):
        for group in range(BINS // 16):
            word = 0
            for n in range(16):
                word |= backpointers[column][16 * group + n] << (4 * n)
            words.append(word)
    return words


def backpointers_from_words(words):
    backpointers = []
    for column in range(COLUMNS):
        codes = []
        for group in range(BINS // 16):
            word = words[4 * column + group]
            codes.extend((word >> (4 * n)) & 0xF for n in range(16))
        backpointers.append(codes)
    return backpointers


def min_bins_word(min_bins):
    word = 0
    for column, value in enumerate(min_bins):
        word |= value << (6 * column)
    return word


# ------------------------------------------------------------------------------
# Traceback
# ------------------------------------------------------------------------------
def traceback(backpointers, min_bins):
    """Returns the boundary bin of every column, indexed by column."""
    bins = [0] * COLUMNS
    current = min_bins[COLUMNS - 1]
    for column in range(COLUMNS - 1, 0, -1):
        bins[column] = current
        code = backpointers[column][current]
        if code == JUMP_CODE:
            current = min_bins[column - 1]
        else:
            current = current + code - 4
    bins[0] = current
    return bins


# ------------------------------------------------------------------------------
# Records
# ------------------------------------------------------------------------------
def lane_record(column, bin_index, row, row_valid):
    return ((column & 63) << 15) | ((bin_index & 63) << 9) | ((row & 0xFF) << 1) | (row_valid & 1)


def output_record(camera, column, bin_index, row, row_valid, frame):
    return (((camera & 3) << 30) | ((column & 63) << 24) | ((bin_index & 63) << 18)
            | ((row & 0xFF) << 10) | ((row_valid & 1) << 9) | (frame & 0x1FF))


def decode_output_record(record):
    return {
        "camera": (record >> 30) & 3,
        "column": (record >> 24) & 63,
        "bin": (record >> 18) & 63,
        "row": (record >> 10) & 0xFF,
        "row_valid": (record >> 9) & 1,
        "frame": record & 0x1FF,
    }


def lane_records(bins, row_table, row_valid):
    """The lane's 21-bit records in emit order, column 63 down to 0."""
    records = []
    for column in range(COLUMNS - 1, -1, -1):
        b = bins[column]
        valid = row_valid[b]
        row = row_table[b] if valid else 0
        records.append(lane_record(column, b, row, valid))
    return records


def set_records(bins, row_table, row_valid, camera, frame):
    """The 32-bit records of one result set in output order, column 0 to 63."""
    records = []
    for column in range(COLUMNS):
        b = bins[column]
        valid = row_valid[b]
        row = row_table[b] if valid else 0
        records.append(output_record(camera, column, b, row, valid, frame))
    return records


# ------------------------------------------------------------------------------
# Camera stream
# ------------------------------------------------------------------------------
class FrameResult:
    def __init__(self, cost_image, path_costs, backpointers, min_bins, bins, row_table, row_valid):
        self.cost_image = cost_image
        self.path_costs = path_costs
        self.backpointers = backpointers
        self.min_bins = min_bins
        self.bins = bins
        self.row_table = row_table
        self.row_valid = row_valid


class LaneStream:
    """Frame rules of one enabled lane, fed one accepted sample at a time."""

    def __init__(self, regs, profile_entries):
        self.regs = list(regs)
        self.profile = list(profile_entries) + [0] * (ROWS - len(profile_entries))
        self.open = False
        self.cut_frames = 0
        self.discarded = 0

    def _take_row(self, row):
        self.row = row
        self.sample = 0
        bin_index = row_bin(self.profile[row], bin_shift(self.regs))
        self.row_table[bin_index] = row
        self.row_valid[bin_index] = 1

    def _start_frame(self):
        self.open = True
        self.cost_image = new_cost_image()
        self.row_table = [0] * BINS
        self.row_valid = [0] * BINS
        self._take_row(0)

    def _finish_frame(self):
        self.open = False
        path_costs, backpointers, min_bins = forward_pass(self.cost_image, trans_cfg_from_registers(self.regs))
        bins = traceback(backpointers, min_bins)
        return FrameResult(self.cost_image, path_costs, backpointers, min_bins, bins,
                           self.row_table, self.row_valid)

    def feed(self, tdata, tlast, tuser):
        """Returns a FrameResult when this sample completes a frame, otherwise None."""
        if tuser:
            if self.open:
                self.cut_frames += 1
            self._start_frame()
        elif not self.open:
            self.discarded += 1
            return None

        column = self.sample >> col_shift(self.regs)
        if column < COLUMNS:
            bin_index, ground_cost, obstacle_cost = score_sample(tdata, self.profile[self.row], self.regs)
            accumulate(self.cost_image, column, bin_index, ground_cost, obstacle_cost)
        self.sample += 1

        if tlast:
            if self.row == rows_m1(self.regs):
                return self._finish_frame()
            self._take_row((self.row + 1) % ROWS)
        return None


def camera_results(entries, regs, profile_entries):
    """FrameResult of every completed frame, in order, for a list of (tdata, tlast, tuser)."""
    lane = LaneStream(regs, profile_entries)
    results = []
    for tdata, tlast, tuser in entries:
        result = lane.feed(tdata, tlast, tuser)
        if result is not None:
            results.append(result)
    return results


def camera_records(entries, regs, profile_entries, camera, first_frame):
    """32-bit output records of every result set, in output order."""
    records = []
    for number, result in enumerate(camera_results(entries, regs, profile_entries)):
        frame = (first_frame + number) % 512
        records.extend(set_records(result.bins, result.row_table, result.row_valid, camera, frame))
    return records
