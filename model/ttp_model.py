"""Bit-exact reference model of the timing-tool processor (ttp).

The number functions below are the datapath, one function per step, and can
be used on their own.  TtpModel runs them at the line and pass level, with
the cycle times that decide acceptance, pass spacing, flush, basis access
and result FIFO drops.  A cycle number counts the cycles in which a beat is
at the pins, and a pass starts in the cycle of its px_sol, so spacing and
pass length come out as the RTL counts them from the registering edge.

What the model leaves out, because the RTL decides it and the interface
does not:

* When a result group reaches the FIFO.  The model writes it group_delay
  cycles after its pass starts, and that pass's drain ends there.  A pass
  without a group ends after its 512 addresses.  A group is checked against
  the occupancy at the start of its cycle, before that cycle's word leaves.
  FIFO drops and basis access refusals within a few cycles of these points
  are not exact.
* The latency from an AXI4-Lite handshake to the core.  A Write or Read
  carries the cycle in which the core sees it, and a setting seen in the
  cycle of a px_sol applies to that line.
* When a flush starts.  The model starts it flush_delay cycles after the
  first cycle in which ENABLE is clear, a line is stored and the previous
  pass started at least 520 cycles before.  A basis access in that cycle
  is refused.
* Core reset and the cycle-level basis access handshake.  ControlReset
  returns the settings to their defaults and clears ENABLE, and keeps
  BASIS_REFUSED, which only a core reset clears.

Where two pixel stimuli overlap, the one that starts later drives the pins.
"""

from collections import deque
from dataclasses import dataclass, field

PIXELS = 1024
WORDS = 512
LINE_PERIOD = 520
FIFO_WORDS = 16
GROUP_WORDS = 4
FIRST_TAP = 7

SHIFTS_RESET = 0x0010_0909
WEIGHTS_RESET = 0x0101_0101
SHIFTS_MASK = 0x001F_1F1F

CONTROL = 0x000
SHIFTS = 0x004
WEIGHTS = 0x008
STATUS = 0x00C
LINES_ACCEPTED = 0x010
LINES_DROPPED = 0x014
GROUPS_LOST = 0x018
INFO = 0x01C
REVISION = 1
BASIS_BASE = 0x1000
BASIS_STRIDE = 0x800

OKAY = 0b00
SLVERR = 0b10
DECERR = 0b11


# Number formats

def round_shift(value, shift):
    """round(v, s) = floor(v / 2^s + 1/2), exact for every s in 0..31."""
    if not 0 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 0..31")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def basis_b10(b):
    """b[15:6] of a 16-bit signed basis value, as a signed 10-bit number."""
    return b >> 6


def split_shifts(value):
    return value & 0x1F, (value >> 8) & 0x1F, (value >> 16) & 0x1F


def join_shifts(proj_shift, recon_shift, rate):
    return (proj_shift & 0x1F) | (recon_shift & 0x1F) << 8 | (rate & 0x1F) << 16


def split_weights(value):
    return [to_signed(value >> (8 * j), 8) for j in range(4)]


def join_weights(weights):
    return sum((w & 0xFF) << (8 * j) for j, w in enumerate(weights))


# Packing

def unpack_beats(beats):
    pixels = []
    for beat in beats:
        pixels.append(beat & 0xFFF)
        pixels.append((beat >> 12) & 0xFFF)
    return pixels


def pack_beats(pixels):
    return [(pixels[2 * j] & 0xFFF) | (pixels[2 * j + 1] & 0xFFF) << 12
            for j in range(len(pixels) // 2)]


def basis_to_words(basis):
    """Register image, index k*512 + j."""
    words = []
    for component in basis:
        for j in range(WORDS):
            words.append((component[2 * j] & 0xFFFF)
                         | (component[2 * j + 1] & 0xFFFF) << 16)
    return words


def basis_from_words(words, components):
    basis = []
    for k in range(components):
        component = []
        for j in range(WORDS):
            word = words[k * WORDS + j]
            component.append(to_signed(word, 16))
            component.append(to_signed(word >> 16, 16))
        basis.append(component)
    return basis


# Datapath steps

def projection(pixels, basis, proj_shift):
    coefficients = []
    for component in basis:
        total = sum(x * basis_b10(b) for x, b in zip(pixels, component))
        assert -(1 << 31) <= total < (1 << 31)
        coefficients.append(saturate(round_shift(total, proj_shift), 12))
    return coefficients


def reconstruction(pixels, coefficients, basis, recon_shift):
    residuals = []
    for i, x in enumerate(pixels):
        total = sum(c * basis_b10(component[i])
                    for c, component in zip(coefficients, basis))
        residuals.append(saturate(x - round_shift(total, recon_shift), 13))
    return residuals


def basis_update(basis, coefficients, residuals, rate):
    updated = []
    for c, component in zip(coefficients, basis):
        updated.append([saturate(b + round_shift(c * r, rate), 16)
                        for b, r in zip(component, residuals)])
    return updated


def edge_filter(residuals, weights):
    """y[i] for i = 7..1023; entries 0..6 are None."""
    y = [None] * FIRST_TAP
    for i in range(FIRST_TAP, len(residuals)):
        value = sum(w * (residuals[i - j] - residuals[i - 7 + j])
                    for j, w in enumerate(weights))
        assert -(1 << 23) <= value < (1 << 23)
        y.append(value)
    return y


def find_peak(y):
    """First index of the largest y[i], i = 7..1023."""
    best = FIRST_TAP
    for i in range(FIRST_TAP + 1, len(y)):
        if y[i] > y[best]:
            best = i
    return best


def fit_fraction(y, m):
    """floor(64 * d) of the three-point parabolic fit around m."""
    if m == FIRST_TAP or m == len(y) - 1:
        return 0
    numerator = y[m - 1] - y[m + 1]
    denominator = 2 * (y[m - 1] - 2 * y[m] + y[m + 1])
    assert denominator < 0
    return (64 * numerator) // denominator


def edge_position(y, m):
    """floor(64 * (m - 3.5 + d)), unsigned Q10.6."""
    return 64 * m - 224 + fit_fraction(y, m)


def result_words(edge, peak, coefficients, line_number, xoff, flush):
    padded = list(coefficients) + [0] * (4 - len(coefficients))
    word0 = (edge & 0xFFFF) | int(xoff) << 16 | int(flush) << 17 | (line_number & 0xFF) << 24
    word1 = peak & 0xFFFF_FFFF
    word2 = (padded[0] & 0xFFFF) | (padded[1] & 0xFFFF) << 16
    word3 = (padded[2] & 0xFFFF) | (padded[3] & 0xFFFF) << 16
    return [word0, word1, word2, word3]


# Line and pass records

@dataclass
class LineRecord:
    number: int
    xoff: bool
    shifts: int
    weights: int
    beats: list = field(default_factory=list)
    basis: list = None
    pixels: list = None
    coefficients: list = None

    @property
    def proj_shift(self):
        return split_shifts(self.shifts)[0]

    @property
    def recon_shift(self):
        return split_shifts(self.shifts)[1]

    @property
    def rate(self):
        return split_shifts(self.shifts)[2]


@dataclass
class Group:
    line_number: int
    xoff: bool
    flush: bool
    coefficients: list
    residuals: list
    y: list
    m: int
    fraction: int
    edge: int
    peak: int
    words: list
    cycle: int = None
    lost: bool = False


def reconstruct_line(record, basis, flush=False):
    """Reconstruction, update, filter and fit of a stored line.

    Returns the group and the basis after the update (the same basis when
    the line is not X-ray off).
    """
    residuals = reconstruction(record.pixels, record.coefficients, basis, record.recon_shift)
    if record.xoff:
        basis = basis_update(basis, record.coefficients, residuals, record.rate)
    y = edge_filter(residuals, split_weights(record.weights))
    m = find_peak(y)
    fraction = fit_fraction(y, m)
    edge = 64 * m - 224 + fraction
    words = result_words(edge, y[m], record.coefficients, record.number, record.xoff, flush)
    group = Group(record.number, record.xoff, flush, list(record.coefficients), residuals,
                  y, m, fraction, edge, y[m], words)
    return group, basis


def run_lines(basis, lines):
    """Straight sequence of whole, accepted lines, ending with a flush.

    lines holds (pixels, xoff, shifts, weights) per line.  This is the
    pass order without any timing: pass n projects line n with the basis
    as it was at the start of pass n and reconstructs line n-1 with the
    same basis, then applies line n-1's update.
    """
    groups = []
    stored = None
    for number in range(len(lines) + 1):
        start_basis = basis
        if stored is not None:
            group, basis = reconstruct_line(stored, start_basis, flush=number == len(lines))
            groups.append(group)
        if number == len(lines):
            break
        pixels, xoff, shifts, weights = lines[number]
        record = LineRecord(number & 0xFF, bool(xoff), shifts, weights)
        record.pixels = list(pixels)
        record.coefficients = projection(record.pixels, start_basis, record.proj_shift)
        stored = record
    return groups, basis


# Stimuli

@dataclass
class Line:
    """px_sol at cycle, then px_valid on len(beats) consecutive cycles."""
    cycle: int
    beats: list
    xoff: bool = False


@dataclass
class Beats:
    """px_valid without px_sol, from cycle on."""
    cycle: int
    beats: list


@dataclass
class Write:
    cycle: int
    address: int
    data: int
    strobe: int = 0xF


@dataclass
class Read:
    cycle: int
    address: int


@dataclass
class Ready:
    """res_tready level from cycle on."""
    cycle: int
    level: bool


@dataclass
class ControlReset:
    cycle: int


@dataclass
class Response:
    cycle: int
    write: bool
    address: int
    response: int
    data: int = 0


@dataclass
class PassRecord:
    start: int
    flush: bool
    arriving: int = None
    stored: int = None


class TtpModel:
    def __init__(self, components=3, basis=None, group_delay=530, flush_delay=0):
        if not 2 <= components <= 4:
            raise ValueError("COMPONENTS must be 2 to 4")
        if group_delay < LINE_PERIOD - 1:
            raise ValueError("group_delay must cover the update writes")
        self.components = components
        self.group_delay = group_delay
        self.flush_delay = flush_delay
        if basis is None:
            basis = [[0] * PIXELS for _ in range(components)]
        self.basis = [list(component) for component in basis]

        # control domain
        self.enable = False
        self.shifts = SHIFTS_RESET
        self.weights = WEIGHTS_RESET

        # core domain
        self.lines_accepted = 0
        self.lines_dropped = 0
        self.groups_lost = 0
        self.framing_error = False
        self.result_overflow = False
        self.basis_refused = False
        self.line_count = 0
        self.last_start = None
        self.busy_until = 0
        self.stored = None
        self.arriving = None
        self.waiting = None
        self.flush_due = None
        self.pending_groups = []
        self.fifo = deque()
        self.ready = True

        # record
        self.cycle = 0
        self.passes = []
        self.groups = []
        self.stream = []
        self.responses = []

    # status

    def busy(self, cycle):
        return self.last_start is not None and cycle < self.busy_until

    def idle(self, cycle):
        return (not self.busy(cycle) and self.stored is None
                and self.arriving is None and self.waiting is None)

    def status(self, cycle):
        return (int(self.idle(cycle)) | int(self.framing_error) << 1 | int(self.result_overflow) << 2
                | int(self.basis_refused) << 3)

    # run

    def run(self, stimuli, until=None):
        pins = {}
        actions = {}
        ordered = sorted(enumerate(stimuli), key=lambda item: (item[1].cycle, item[0]))
        last = 0
        for _, stimulus in ordered:
            if stimulus.cycle < self.cycle:
                raise ValueError(f"stimulus at cycle {stimulus.cycle} before cycle {self.cycle}")
            if isinstance(stimulus, (Line, Beats)):
                # The stimulus that starts later drives the pins where two overlap.
                sol = isinstance(stimulus, Line)
                for offset, beat in enumerate(stimulus.beats):
                    first = sol and offset == 0
                    xoff = first and stimulus.xoff
                    pins[stimulus.cycle + offset] = (first, xoff, beat & 0xFF_FFFF)
                last = max(last, stimulus.cycle + len(stimulus.beats))
            else:
                actions.setdefault(stimulus.cycle, []).append(stimulus)
                last = max(last, stimulus.cycle)

        cycle = self.cycle
        deferred = []
        while True:
            if until is not None and cycle >= until:
                break
            if until is None and cycle > last and self._settled(cycle, deferred):
                break
            current = actions.get(cycle, [])
            accesses = deferred
            deferred = []

            for action in current:
                if isinstance(action, Ready):
                    self.ready = action.level
                elif isinstance(action, ControlReset):
                    self.enable = False
                    self.shifts = SHIFTS_RESET
                    self.weights = WEIGHTS_RESET
                elif self._is_basis(action.address) or isinstance(action, Read):
                    accesses.append(action)
                else:
                    self._register_write(cycle, action)

            self._sequencer(cycle)
            beat = pins.get(cycle)
            self._pixel_input(cycle, beat)

            sol_at_pins = beat is not None and beat[0]
            for access in accesses:
                if self._is_basis(access.address) and sol_at_pins:
                    deferred.append(access)
                else:
                    self._access(cycle, access)

            # A group is checked against the occupancy at the start of the cycle,
            # and its words can leave from the next cycle on.
            leaving = self.ready and bool(self.fifo)
            self._groups_ready(cycle)
            if leaving:
                self.stream.append((cycle, self.fifo.popleft()))
            cycle += 1
        self.cycle = cycle
        return self

    def _settled(self, cycle, deferred):
        if deferred or self.busy(cycle) or self.pending_groups:
            return False
        if self.arriving is not None or self.waiting is not None:
            return False
        if self.stored is not None and not self.enable:
            return False
        return not (self.ready and self.fifo)

    # sequencer

    def _sequencer(self, cycle):
        if self.enable or self.stored is None or self.arriving is not None:
            self.flush_due = None
            return
        if self.last_start is not None and cycle < self.last_start + LINE_PERIOD:
            return
        if self.flush_due is None:
            self.flush_due = cycle + self.flush_delay
        if cycle >= self.flush_due:
            self.flush_due = None
            self._start_pass(cycle, None)

    def _start_pass(self, cycle, arriving):
        snapshot = [list(component) for component in self.basis]
        stored = self.stored
        self.stored = None
        self.last_start = cycle
        record = PassRecord(cycle, arriving is None)
        if arriving is not None:
            arriving.basis = snapshot
            record.arriving = arriving.number
        if stored is not None:
            group, self.basis = reconstruct_line(stored, snapshot, flush=arriving is None)
            self.pending_groups.append((cycle + self.group_delay, group))
            self.busy_until = max(self.busy_until, cycle + self.group_delay)
            record.stored = stored.number
        else:
            self.busy_until = max(self.busy_until, cycle + WORDS)
        self.passes.append(record)

    # pixel input

    def _pixel_input(self, cycle, beat):
        valid = beat is not None
        sol = valid and beat[0]

        if self.waiting is not None:
            record = self.waiting
            self.waiting = None
            if valid and not sol:
                self._drop()
                return
            record.pixels = unpack_beats(record.beats)
            record.coefficients = projection(record.pixels, record.basis, record.proj_shift)
            record.basis = None
            self.stored = record
            self.lines_accepted = (self.lines_accepted + 1) & 0xFFFF

        if self.arriving is not None:
            if not valid or sol:
                self.arriving = None
                self._drop()
            else:
                self.arriving.beats.append(beat[2])
                if len(self.arriving.beats) == WORDS:
                    self.waiting = self.arriving
                    self.arriving = None
                return

        if sol:
            self._line_start(cycle, beat)

    def _line_start(self, cycle, beat):
        if not self.enable:
            return
        number = self.line_count
        self.line_count = (self.line_count + 1) & 0xFF
        if self.last_start is not None and cycle < self.last_start + LINE_PERIOD:
            self._drop()
            return
        record = LineRecord(number, beat[1], self.shifts, self.weights, [beat[2]])
        self.arriving = record
        self._start_pass(cycle, record)

    def _drop(self):
        self.lines_dropped = (self.lines_dropped + 1) & 0xFFFF
        self.framing_error = True

    # result FIFO

    def _groups_ready(self, cycle):
        while self.pending_groups and self.pending_groups[0][0] <= cycle:
            _, group = self.pending_groups.pop(0)
            group.cycle = cycle
            if FIFO_WORDS - len(self.fifo) < GROUP_WORDS:
                group.lost = True
                self.groups_lost = (self.groups_lost + 1) & 0xFFFF
                self.result_overflow = True
            else:
                self.fifo.extend(group.words)
            self.groups.append(group)

    # registers

    def _is_basis(self, address):
        return BASIS_BASE <= (address & 0x3FFC) < BASIS_BASE + 4 * BASIS_STRIDE

    def _basis_location(self, address):
        offset = (address & 0x3FFC) - BASIS_BASE
        return offset // BASIS_STRIDE, (offset % BASIS_STRIDE) // 4

    def _register_write(self, cycle, action):
        address = action.address & 0x3FFC
        mask = sum(0xFF << (8 * i) for i in range(4) if action.strobe >> i & 1)
        response = OKAY

        def merge(old):
            return (old & ~mask) | (action.data & mask)

        if address == CONTROL:
            self.enable = bool(merge(int(self.enable)) & 1)
        elif address == SHIFTS:
            self.shifts = merge(self.shifts) & SHIFTS_MASK
        elif address == WEIGHTS:
            self.weights = merge(self.weights) & 0xFFFF_FFFF
        elif address == STATUS:
            # A set in this cycle comes later in the cycle, so set wins. For BASIS_REFUSED
            # that is the refusal of a basis access taken in the same cycle.
            if action.strobe & 1 and action.data & 0b010:
                self.framing_error = False
            if action.strobe & 1 and action.data & 0b100:
                self.result_overflow = False
            if action.strobe & 1 and action.data & 0b1000:
                self.basis_refused = False
        elif address in (LINES_ACCEPTED, LINES_DROPPED, GROUPS_LOST, INFO):
            pass
        else:
            response = DECERR
        self.responses.append(Response(cycle, True, action.address, response))

    def _register_read(self, cycle, address):
        values = {
            CONTROL: int(self.enable),
            SHIFTS: self.shifts,
            WEIGHTS: self.weights,
            STATUS: self.status(cycle),
            LINES_ACCEPTED: self.lines_accepted,
            LINES_DROPPED: self.lines_dropped,
            GROUPS_LOST: self.groups_lost,
            INFO: REVISION << 4 | self.components,
        }
        if address in values:
            return OKAY, values[address]
        return DECERR, 0

    def _access(self, cycle, action):
        write = isinstance(action, Write)
        address = action.address & 0x3FFC
        if not self._is_basis(address):
            response, data = self._register_read(cycle, address)
            self.responses.append(Response(cycle, False, action.address, response, data))
            return

        component, word = self._basis_location(address)
        if component >= self.components:
            self.responses.append(Response(cycle, write, action.address, DECERR))
            return
        if self.busy(cycle):
            self.basis_refused = True
            self.responses.append(Response(cycle, write, action.address, SLVERR))
            return

        values = self.basis[component]
        old = (values[2 * word] & 0xFFFF) | (values[2 * word + 1] & 0xFFFF) << 16
        if write:
            mask = sum(0xFF << (8 * i) for i in range(4) if action.strobe >> i & 1)
            new = (old & ~mask) | (action.data & mask)
            values[2 * word] = to_signed(new, 16)
            values[2 * word + 1] = to_signed(new >> 16, 16)
            self.responses.append(Response(cycle, True, action.address, OKAY))
        else:
            self.responses.append(Response(cycle, False, action.address, OKAY, old))

    # results

    def result_stream(self):
        return [word for _, word in self.stream]

    def written_groups(self):
        return [group for group in self.groups if not group.lost]

    def basis_words(self):
        return basis_to_words(self.basis)
