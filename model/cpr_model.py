import re
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "cpr_pkg.sv"

LITERAL = re.compile(r"(\d+)?'([sS]?)([hHdDbBoO])([0-9a-fA-F_]+)")
PARAMETER = re.compile(r"\bparameter\b[^=;]*?\b(\w+)\s*=\s*([^;]+);")
CASE_ITEM = re.compile(r"(-?\d+|default)\s*:\s*return\s+([^;]+);")


def clog2(value):
    return max(0, (int(value) - 1).bit_length())


def _literal(match):
    width, signed, base, digits = match.groups()
    value = int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2, "o": 8}[base.lower()])
    if signed and width and base.lower() != "d" and value >= 1 << (int(width) - 1):
        value -= 1 << int(width)
    return str(value)


def _python_expression(text):
    text = LITERAL.sub(_literal, text.strip()).replace("$clog2", "clog2")
    ternary = re.fullmatch(r"\((.+)\)\s*\?\s*(.+?)\s*:\s*(.+)", text)
    if ternary:
        condition, when_true, when_false = ternary.groups()
        text = f"({when_true}) if ({condition}) else ({when_false})"
    return text.replace("/", "//")


def _evaluate(text, values):
    return int(eval(_python_expression(text), {"__builtins__": {}, "clog2": clog2}, dict(values)))


class Package:
    """Parameters and reset values of cpr_pkg, with optional overrides by name."""

    def __init__(self, path=PACKAGE_FILE, **overrides):
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        values = {}
        for name, expression in PARAMETER.findall(text):
            values[name] = int(overrides[name]) if name in overrides else _evaluate(expression, values)
        unused = set(overrides) - set(values)
        if unused:
            raise KeyError(f"not a package parameter: {sorted(unused)}")
        self.values = values
        self.__dict__.update(values)
        self.path = Path(path)
        self._cos_table = self._case_table(text, "test_cos_reset", values)
        self._sin_table = self._case_table(text, "test_sin_reset", values)

    @staticmethod
    def _case_table(text, name, values):
        found = re.search(r"function\b[^;]*\b%s\b[^;]*;(.*?)endfunction" % name, text, re.S)
        if not found:
            raise ValueError(f"{name} not found in the package")
        return {key: _evaluate(value, values) for key, value in CASE_ITEM.findall(found.group(1))}

    def _lookup(self, table, index):
        offset = str(index - self.ZERO_PHASE)
        return table[offset] if offset in table else table["default"]

    def test_cos_reset(self, index):
        return self._lookup(self._cos_table, index)

    def test_sin_reset(self, index):
        return self._lookup(self._sin_table, index)

    @property
    def preference(self):
        return sorted(range(self.TEST_PHASES), key=lambda b: (abs(b - self.ZERO_PHASE), b))


# arithmetic

def rnd(value, shift):
    half = 1 << (shift - 1)
    if isinstance(value, np.ndarray):
        return np.sign(value) * ((np.abs(value) + half) >> shift)
    magnitude = (abs(value) + half) >> shift
    return magnitude if value >= 0 else -magnitude


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def rot(xi, xq, c, s):
    return sat(rnd(xi * c - xq * s, 9), 8), sat(rnd(xi * s + xq * c, 9), 8)


def derot(xi, xq, c, s):
    return sat(rnd(xi * c + xq * s, 9), 8), sat(rnd(xq * c - xi * s, 9), 8)


def slice_axis(value):
    if isinstance(value, np.ndarray):
        return np.clip(8 * (value >> 3) + 4, -60, 60)
    return min(max(8 * (value >> 3) + 4, -60), 60)


def neg(value):
    return sat(-value, 8)


def quad(i, q):
    if isinstance(i, np.ndarray):
        return np.where(i >= 0, np.where(q >= 0, 0, 3), np.where(q >= 0, 1, 2))
    if i >= 0:
        return 0 if q >= 0 else 3
    return 1 if q >= 0 else 2


def quadrant_correct(i, q, correction):
    if correction == 0:
        return i, q
    if correction == 1:
        return q, neg(i)
    if correction == 2:
        return neg(i), neg(q)
    return neg(q), i


# quarter-wave table

PI_Q30 = 3373259426


def quarter_sine(index):
    angle = (PI_Q30 * index) >> 11
    square = (angle * angle) >> 30
    term = angle
    total = angle
    for k in range(1, 7):
        term = ((term * square) >> 30) // ((2 * k) * (2 * k + 1))
        total = total - term if k % 2 else total + term
    return (511 * total + (1 << 29)) >> 30


QUARTER_TABLE = tuple(quarter_sine(index) for index in range(1025))


def table_sine(angle):
    quadrant = (angle >> 10) & 3
    index = angle & 1023
    magnitude = QUARTER_TABLE[index] if quadrant in (0, 2) else QUARTER_TABLE[1024 - index]
    return -magnitude if quadrant >= 2 else magnitude


def table_cosine(angle):
    return table_sine((angle + 1024) & 4095)


RECIPROCAL = (0,) + tuple((4096 + count) // (2 * count) for count in range(1, 64))


def pilot_symbols(package):
    level = package.PILOT_LEVEL
    pattern = package.PILOT_PATTERN
    i = np.array([-level if (pattern >> (2 * k)) & 1 else level for k in range(package.SYMBOLS)], np.int64)
    q = np.array([-level if (pattern >> (2 * k + 1)) & 1 else level for k in range(package.SYMBOLS)], np.int64)
    return i, q


def select_candidate(sums, preference):
    best = min(sums)
    for index in preference:
        if sums[index] == best:
            return index
    raise AssertionError("no candidate")


# settings and the ring's register map

@dataclass(frozen=True)
class Settings:
    thresh: int
    test_cos: tuple
    test_sin: tuple
    kp: int
    ki: int
    count_hi: int
    var_lo: int
    kp_acq: int
    ki_acq: int
    lock: int
    votes: int = 0

    @classmethod
    def reset(cls, package):
        phases = range(package.TEST_PHASES)
        return cls(
            thresh=package.THRESH_RESET,
            test_cos=tuple(package.test_cos_reset(b) for b in phases),
            test_sin=tuple(package.test_sin_reset(b) for b in phases),
            kp=package.KP_RESET,
            ki=package.KI_RESET,
            count_hi=package.COUNT_HI_RESET,
            var_lo=package.VAR_LO_RESET,
            kp_acq=package.KP_ACQ_RESET,
            ki_acq=package.KI_ACQ_RESET,
            lock=package.LOCK_RESET,
            votes=getattr(package, "VOTES_RESET", 0),
        )


ADDRESS = {
    "THRESH_LO": 0x00, "THRESH_HI": 0x01,
    "KP": 0x14, "KI": 0x15, "COUNT_HI": 0x16, "VAR_LO_LO": 0x17, "VAR_LO_HI": 0x18,
    "KP_ACQ": 0x19, "KI_ACQ": 0x1A, "LOCK_LO": 0x1B, "LOCK_HI": 0x1C, "VOTES": 0x1D, "COMMIT": 0x20,
}


def test_phase_address(index, field):
    return 0x04 + 4 * index + {"TCOS_LO": 0, "TCOS_HI": 1, "TSIN_LO": 2, "TSIN_HI": 3}[field]


class RingRegisters:
    """Pending settings in the ring domain, as the register map stores them."""

    def __init__(self, package):
        self.package = package
        self.values = {}
        self.load(Settings.reset(package))

    def load(self, settings):
        self.values.update(self.encode(settings))

    def encode(self, settings):
        values = {
            0x00: settings.thresh & 0xFF, 0x01: (settings.thresh >> 8) & 0xFF,
            0x14: settings.kp & 0xFF, 0x15: settings.ki & 0xFF, 0x16: settings.count_hi & 0x3F,
            0x17: settings.var_lo & 0xFF, 0x18: (settings.var_lo >> 8) & 0xFF,
            0x19: settings.kp_acq & 0xFF, 0x1A: settings.ki_acq & 0xFF,
            0x1B: settings.lock & 0xFF, 0x1C: (settings.lock >> 8) & 0x1F,
            0x1D: settings.votes & 0x3F,
        }
        for b in range(self.package.TEST_PHASES):
            for field, value in (("TCOS", settings.test_cos[b]), ("TSIN", settings.test_sin[b])):
                values[test_phase_address(b, field + "_LO")] = value & 0xFF
                values[test_phase_address(b, field + "_HI")] = (value >> 8) & 0x3
        return values

    def write(self, address, value):
        if address == ADDRESS["COMMIT"]:
            return
        if address not in self.values:
            raise KeyError(f"unmapped or read-only address {address:#x}")
        mask = {0x16: 0x3F, 0x1C: 0x1F, 0x1D: 0x3F}.get(address, 0xFF)
        if 0x04 <= address < 0x14 and address % 2 == 1:
            mask = 0x3
        self.values[address] = value & mask

    def writes_for(self, settings):
        target = self.encode(settings)
        return [(address, value) for address, value in sorted(target.items()) if self.values[address] != value]

    def settings(self):
        v = self.values

        def signed10(low, high):
            value = v[low] | (v[high] << 8)
            return value - 1024 if value >= 512 else value

        phases = range(self.package.TEST_PHASES)
        return Settings(
            thresh=v[0x00] | (v[0x01] << 8),
            test_cos=tuple(signed10(test_phase_address(b, "TCOS_LO"), test_phase_address(b, "TCOS_HI")) for b in phases),
            test_sin=tuple(signed10(test_phase_address(b, "TSIN_LO"), test_phase_address(b, "TSIN_HI")) for b in phases),
            kp=v[0x14], ki=v[0x15], count_hi=v[0x16],
            var_lo=v[0x17] | (v[0x18] << 8),
            kp_acq=v[0x19], ki_acq=v[0x1A],
            lock=v[0x1B] | (v[0x1C] << 8),
            votes=v[0x1D],
        )



# ring node, register view and commit handshake of release 1.5

RING_ID = 0xC8
ID_ADDRESS = 0x7F
STATUS_ADDRESSES = range(0x40, 0x4C)
REFUSED = 0x02
# ring_clk and clk periods in tenths of a picosecond
RING_PERIOD = 100000
CORE_PERIOD = 8888


class RingNode:
    """The ring_clk domain of cpr_top: the node, the register file and the ring side of the commit handshake.

    The status registers follow the core through their own handshake, which this view leaves out, so a read
    of them returns None. Nothing is known before the first ring reset has acted.

    After a ring reset a byte is taken only as the first byte of a frame that follows a cycle with
    ring_in_valid low, in the reset or after it. Bytes ahead of that are neither acted on nor forwarded."""

    def __init__(self, package):
        self.package = package
        self.registers = RingRegisters(package)
        self.known = False
        self.reset_sync = (1, 1)
        self.line_idle = 0
        self.in_step = 0
        self.in_valid = 0
        self.in_data = 0
        self.in_position = 0
        self.addressed = 0
        self.command_write = 0
        self.command_address = 0
        self.frame_error = 0
        self.out_valid = 0
        self.out_data = None
        self.request = 0
        self.acknowledge_sync = (0, 0)
        self.refused = 0
        self.hold = None

    @property
    def busy(self):
        return int(bool(self.request or self.acknowledge_sync[1]))

    @property
    def in_reset(self):
        return not self.reset_sync[1]

    def read(self, address):
        """Read data, mapped and writable of an address in the current cycle."""
        if address in self.registers.values:
            return self.registers.values[address], True, True
        if address == ADDRESS["COMMIT"]:
            return (self.refused << 1) | self.busy, True, True
        if address == ID_ADDRESS:
            return RING_ID, True, False
        if address in STATUS_ADDRESSES:
            return None, True, False
        return 0, False, False

    def access(self):
        """The register access of the current cycle: (write, address, data, read data, error), or None."""
        if not (self.in_valid and self.in_position == 2 and self.addressed):
            return None
        write = bool(self.command_write)
        address = self.command_address
        value, mapped, writable = self.read(address)
        refused = write and address == ADDRESS["COMMIT"] and self.busy
        error = (not mapped) or (write and not writable) or refused
        return write, address, self.in_data, value, int(error)

    def forward(self, access):
        data = self.in_data
        if self.in_position == 0:
            return (data - 1) & 0xFF
        if self.in_position == 2 and access is not None and not access[0]:
            return access[3]
        if self.in_position == 3 and self.addressed:
            return data | (self.frame_error << 1) | 1
        return data

    def step(self, pin, valid, data, acknowledge):
        """The ring_clk edge that ends a cycle, with that cycle's inputs and the core's acknowledge at the edge."""
        access = self.access()
        busy = self.busy
        n = {"reset_sync": (int(bool(pin)), self.reset_sync[0])}

        # the holding register has no reset and loads even in a ring reset cycle
        commit_write = access is not None and access[0] and access[1] == ADDRESS["COMMIT"]
        if commit_write and not busy:
            n["hold"] = self.registers.settings()

        # frame alignment, with ring_in_valid sampled in reset cycles too
        n["line_idle"] = int(not valid)
        take = bool(valid) and bool(self.in_step or self.line_idle)

        if self.in_reset:
            n.update(known=True, in_step=0, in_valid=0, in_position=0, addressed=0, command_write=0,
                     command_address=0, frame_error=0, out_valid=0, refused=0, request=0)
            self.registers.load(Settings.reset(self.package))
        else:
            if self.line_idle:
                n["in_step"] = 1
            n["in_valid"] = int(take)
            if take:
                n["in_position"] = (self.in_position + 1) % 4 if self.in_valid else 0
            if self.in_valid and self.in_position == 0:
                n["addressed"] = int(self.in_data == 0)
            if self.in_valid and self.in_position == 1:
                n["command_write"] = self.in_data >> 7
                n["command_address"] = self.in_data & 0x7F
            n["out_valid"] = self.in_valid
            if access is not None:
                write, address, value = access[:3]
                n["frame_error"] = access[4]
                if write and address in self.registers.values:
                    self.registers.write(address, value)
                if commit_write:
                    n["refused"] = busy
                    if not busy:
                        n["request"] = 1
            if "request" not in n and self.acknowledge_sync[1]:
                n["request"] = 0
        if valid:
            n["in_data"] = data & 0xFF
        if self.in_valid:
            forwarded = self.forward(access)
            n["out_data"] = forwarded
        n["acknowledge_sync"] = (int(bool(acknowledge)), self.acknowledge_sync[0])
        self.__dict__.update(n)
        return access


class CommitTake:
    """The core side of the commit handshake, behind the core's reset synchronizer."""

    def __init__(self, request=0):
        self.reset_sync = (0, 0)
        self.request_sync = (request, request)
        self.acknowledge = 0

    def step(self, rst_n, request):
        """The clk edge that ends a cycle; returns whether the core takes the holding register in that cycle."""
        reset = not self.reset_sync[1]
        take = bool(self.request_sync[1] and not self.acknowledge and not reset)
        self.reset_sync = (int(bool(rst_n)), self.reset_sync[0])
        self.acknowledge = 0 if reset else self.request_sync[1]
        self.request_sync = (int(bool(request)), self.request_sync[0])
        return take


def run_ring(package, ring_inputs, core_rst_n, ring_start):
    """Runs the ring inputs (pin, valid, data per ring cycle) against a core whose rst_n is given per cycle.

    Ring cycle 0 starts ring_start (tenths of a ps) after core cycle 0, and the core is in reset before its
    cycle 0. Edges of both clocks at one instant sample each other's old values. Returns, per ring cycle, the
    outputs (known, out_valid, out_data) and the access with busy and REFUSED as they stand in that cycle, and
    the takes as {core cycle: settings}."""
    node = RingNode(package)
    core = None
    outputs, accesses, takes = [], [], {}
    ring_index = core_index = 0
    while ring_index < len(ring_inputs) or core_index < len(core_rst_n):
        ring_time = ring_start + (ring_index + 1) * RING_PERIOD
        core_time = (core_index + 1) * CORE_PERIOD
        ring_edge = ring_index < len(ring_inputs) and (core_index >= len(core_rst_n) or ring_time <= core_time)
        core_edge = core_index < len(core_rst_n) and (ring_index >= len(ring_inputs) or core_time <= ring_time)
        if core is None and (core_edge or ring_time >= 0):
            assert node.known, "the ring reset must act before core cycle 0"
            core = CommitTake(node.request)
        request = node.request
        acknowledge = 0 if core is None else core.acknowledge
        if ring_edge:
            known = node.known
            outputs.append((known, node.out_valid, node.out_data))
            state = (node.busy, node.refused)
            access = node.step(*ring_inputs[ring_index], acknowledge)
            accesses.append((access if known else None, state))
            ring_index += 1
        if core_edge:
            if core.step(core_rst_n[core_index], request):
                assert node.hold is not None, "a take of an unloaded holding register"
                takes[core_index] = node.hold
            core_index += 1
    return outputs, accesses, takes


# tile

class TilePort:
    """Inputs of cpr_tile for one cycle, with a known flag for each group."""

    def __init__(self, package, count=1):
        zero = np.zeros((count, package.LANES), np.int64)
        self.rst_n = 0
        self.in_valid = 0
        self.in_pilot = 0
        self.in_i = zero
        self.in_q = zero
        self.phase_cos = 0
        self.phase_sin = 0
        self.choice_index = 0
        self.cfg_threshold = 0
        self.cfg_test_cos = (0,) * package.TEST_PHASES
        self.cfg_test_sin = (0,) * package.TEST_PHASES
        self.cfg_acquire = 0
        self.rst_known = True
        self.flags_known = True
        self.data_known = True
        self.phase_known = True
        self.choice_known = True
        self.cfg_known = True


class Tile:
    """cpr_tile, for count instances that see the same control inputs."""

    def __init__(self, package, count=1):
        self.package = package
        self.count = count
        phases = package.TEST_PHASES
        zero = np.zeros((count, package.LANES), np.int64)
        flag = np.zeros((count, package.LANES), bool)
        reset = Settings.reset(package)
        self.reset_register = 0
        self.reset_known = False
        self.flags_known = False
        self.valid = [0] * 15
        self.pilot = [0] * 15
        self.outer = [flag] * 4
        self.contributes = flag
        self.threshold = reset.thresh
        self.test_constants = (reset.test_cos, reset.test_sin)
        self.search_constants = self.test_constants
        self.final_constants = self.test_constants
        self.acquire = 1
        self.phase = (0, 0)
        self.phase_known = False
        self.x = (zero, zero)
        self.derotation_products = (zero, zero, zero, zero)
        self.residual = [(zero, zero)] * 12
        self.search_products = [(zero, zero, zero, zero)] * phases
        self.candidates = [(zero, zero)] * phases
        self.error = zero
        self.axis_errors = [(zero, zero)] * phases
        self.distances = [zero] * phases
        self.choice = 0
        self.final_products = (zero, zero, zero, zero)
        self.final_sums = (zero, zero)
        self.out = (zero, zero)
        self.data_known = [False] * 15
        self.err_sum = np.zeros(count, np.int64)
        self.err_count = np.zeros(count, np.int64)
        self.dist_sum = np.zeros((count, phases), np.int64)

    @property
    def out_valid(self):
        return self.valid[14]

    @property
    def out_pilot(self):
        return self.pilot[14]

    def step(self, port):
        package = self.package
        phases = package.TEST_PHASES
        level = package.PILOT_LEVEL
        v = self.valid
        p = self.pilot
        in_reset = self.reset_register == 0

        # input register
        x = (port.in_i, port.in_q) if port.in_valid else self.x

        # derotation
        derotation_products = self.derotation_products
        if v[0]:
            c, s = self.phase
            xi, xq = self.x
            derotation_products = (xi * c, xq * s, xq * c, xi * s)
        outer_new = (self.x[0] * self.x[0] + self.x[1] * self.x[1] >= self.threshold) & bool(v[0])

        residual = list(self.residual)
        if v[1]:
            a, b, c, d = self.derotation_products
            residual[2] = (sat(rnd(a + b, 9), 8), sat(rnd(c - d, 9), 8))
        for stage in range(3, 12):
            if v[stage - 1]:
                residual[stage] = self.residual[stage - 1]

        # search rotations
        search_products = self.search_products
        if v[2]:
            yi, yq = self.residual[2]
            cos, sin = self.search_constants
            search_products = [(yi * cos[b], yq * sin[b], yi * sin[b], yq * cos[b]) for b in range(phases)]

        # phase detector and candidates
        candidates = self.candidates
        error = self.error
        if self.acquire:
            contributes_new = np.full(self.contributes.shape, bool(p[3]))
        else:
            contributes_new = self.outer[3]
        if v[3]:
            candidates = [(sat(rnd(a - b, 9), 8), sat(rnd(c + d, 9), 8)) for a, b, c, d in self.search_products]
            yi, yq = self.residual[3]
            if self.acquire:
                di = np.where(yi >= 0, level, -level)
                dq = np.where(yq >= 0, level, -level)
            else:
                di = slice_axis(yi)
                dq = slice_axis(yq)
            error = np.where(contributes_new, yq * di - yi * dq, 0)

        # tile error sums
        err_sum = np.where(self.contributes, self.error, 0).sum(axis=1)
        err_count = self.contributes.sum(axis=1)

        # search distances
        axis_errors = self.axis_errors
        if v[4]:
            axis_errors = [(zi - slice_axis(zi), zq - slice_axis(zq)) for zi, zq in self.candidates]
        distances = self.distances
        if v[5]:
            distances = [u * u + w * w for u, w in self.axis_errors]
        if v[6]:
            dist_sum = np.stack([distance.sum(axis=1) for distance in self.distances], axis=1)
        else:
            dist_sum = np.zeros_like(self.dist_sum)

        # final rotation
        choice = port.choice_index if v[10] else self.choice
        final_products = self.final_products
        if v[11]:
            yi, yq = self.residual[11]
            c = self.final_constants[0][self.choice]
            s = self.final_constants[1][self.choice]
            final_products = (yi * c, yq * s, yi * s, yq * c)
        final_sums = self.final_sums
        if v[12]:
            a, b, c, d = self.final_products
            final_sums = (a - b, c + d)
        out = self.out
        if v[13]:
            out = (sat(rnd(self.final_sums[0], 9), 8), sat(rnd(self.final_sums[1], 9), 8))

        # data known
        known = self.data_known
        new_known = list(known)
        for stage in range(15):
            if stage == 0:
                enable, enable_known = port.in_valid, port.flags_known
                source_known = port.data_known
            else:
                enable, enable_known = v[stage - 1], self.flags_known
                source_known = known[stage - 1]
                if stage == 1:
                    source_known = source_known and self.phase_known
                elif stage == 11:
                    source_known = source_known and port.choice_known
            if not enable_known:
                new_known[stage] = False
            elif enable:
                new_known[stage] = source_known

        # flags, sums and setting copies
        if not self.reset_known:
            flags_known = False
        elif in_reset:
            flags_known = True
        else:
            flags_known = (self.flags_known and port.flags_known and port.cfg_known
                           and (not v[0] or known[0]) and (not v[4] or known[4]) and (not v[6] or known[6]))

        if in_reset:
            reset = Settings.reset(package)
            flag = np.zeros_like(self.contributes)
            self.valid = [0] * 15
            self.pilot = [0] * 15
            self.outer = [flag] * 4
            self.contributes = flag
            self.threshold = reset.thresh
            self.test_constants = (reset.test_cos, reset.test_sin)
            self.search_constants = self.test_constants
            self.final_constants = self.test_constants
            self.acquire = 1
            self.err_sum = np.zeros_like(self.err_sum)
            self.err_count = np.zeros_like(self.err_count)
            self.dist_sum = np.zeros_like(self.dist_sum)
        else:
            accepted = bool(port.in_valid and port.in_pilot)
            if p[10]:
                self.final_constants = self.search_constants
            if p[1]:
                self.search_constants = self.test_constants
            if accepted:
                self.threshold = port.cfg_threshold
                self.test_constants = (tuple(port.cfg_test_cos), tuple(port.cfg_test_sin))
            self.valid = [int(bool(port.in_valid))] + v[:14]
            self.pilot = [int(accepted)] + p[:14]
            self.outer = [None, outer_new, self.outer[1], self.outer[2]]
            self.contributes = contributes_new
            self.acquire = int(bool(port.cfg_acquire))
            self.err_sum = err_sum
            self.err_count = err_count
            self.dist_sum = dist_sum

        self.x = x
        self.derotation_products = derotation_products
        self.residual = residual
        self.search_products = search_products
        self.candidates = candidates
        self.error = error
        self.axis_errors = axis_errors
        self.distances = distances
        self.choice = choice
        self.final_products = final_products
        self.final_sums = final_sums
        self.out = out
        self.data_known = new_known
        self.flags_known = flags_known
        self.phase = (port.phase_cos, port.phase_sin)
        self.phase_known = port.phase_known
        self.reset_register = int(bool(port.rst_n))
        self.reset_known = port.rst_known


# top

class Top:
    """cpr_top: feeders, frame logic, configuration, hub, eight tiles and the delay buffer."""

    def __init__(self, package=None, force_acquire=None):
        package = package or Package()
        self.package = package
        self.force_acquire = force_acquire
        self.tiles = Tile(package, package.TILES)
        self.port = TilePort(package, package.TILES)
        self.pilot_quadrants = quad(*pilot_symbols(package))
        zero = np.zeros(package.SYMBOLS, np.int64)
        depth = package.SRAM_DEPTH

        self.sync = (0, 0)
        self.sync_known = (False, False)
        self.tile_reset = 0
        self.tile_reset_known = False
        self.core_known = False
        self.hub_known = False

        self.f1_data = (zero, zero)
        self.f1_known = False
        self.f2_data = (zero, zero)
        self.f2_known = False

        self.received = Settings.reset(package)
        self.held = None
        self.normalized = 0
        self.count7 = 0
        self.proportional = 0
        self.integral_step = 0
        self.square = 0
        self.filter_output = 0
        self.trig = ((0, 0),) * 3
        self.trig_known = (False,) * 3
        self.choice9 = 0
        self.choice10 = 0
        self.choice_known = (False, False)

        self.w_data = (zero, zero)
        self.w_known = False
        self.offsets = zero
        self.differences = zero
        self.compare16_known = False
        self.offset_counts = (0, 0, 0, 0)
        self.metric_partial = 0
        self.compare17_known = False

        self.memory_i = np.zeros((depth, package.SYMBOLS), np.int64)
        self.memory_q = np.zeros((depth, package.SYMBOLS), np.int64)
        self.memory_known = np.zeros(depth, bool)
        self.read_data = (zero, zero)
        self.read_known = False
        self.fec_data = (zero, zero)
        self.fec_known = False
        self.__dict__.update(self._reset_values())

    def _reset_values(self):
        package = self.package
        reset = Settings.reset(package)
        return {
            "f1_valid": 0, "f1_pilot": 0,
            "frame_locked": 0, "slot": 0, "misses": 0, "missed": 0, "offslot": 0,
            "f2_valid": 0, "f2_pilot": 0, "f2_mark": 0,
            "pilot_delay": (0,) * 15, "mark_delay": (0,) * 15,
            "fresh": 0, "pending": reset, "armed": 0, "commits": 0, "loop_settings": reset,
            "error_total": 0, "error_count": 0,
            "update7": 0, "update8": 0, "update9": 0,
            "integrator": 0, "variance": 0, "accumulator": 0,
            "distance_totals": (0,) * package.TEST_PHASES,
            "w_valid": 0, "w_pilot": 0, "w_mark": 0,
            "compare_valid": (0, 0, 0),
            "decision": 0, "metric": 0, "slips": 0, "weak": 0,
            "acquire": 1 if self.force_acquire is None else self.force_acquire,
            "disagreements": 0,
            "write_address": 0,
            "flag_delay": deque([(0, 0, 0)] * (package.DELAY + 1)),
            "active": 0, "slip": 0,
            "fec_valid": 0, "fec_pilot": 0, "fec_slip": 0,
        }

    def status(self):
        return {
            "COMMITS": self.commits & 0xFF,
            "STATE": (self.active << 2) | (self.acquire << 1) | self.frame_locked,
            "PHASE": self.accumulator >> (self.package.ACC_W - self.package.PHASE_W),
            "SLIPS": self.slips & 0xFFFF,
            "MISSED": self.missed & 0xFFFF,
            "OFFSLOT": self.offslot & 0xFFFF,
            "WEAK": self.weak & 0xFFFF,
        }

    def outputs(self):
        return (self.fec_valid, self.fec_pilot, self.fec_slip, self.fec_data[0], self.fec_data[1],
                self.core_known, self.fec_known)

    def step(self, rst_n, eq_valid, eq_pilot, eq_i, eq_q, commit=None):
        package = self.package
        tiles = self.tiles
        in_reset = self.sync[1] == 0
        reset_known = self.sync_known[1]
        n = {}

        # reset synchronizer and tile reset register
        n["sync"] = (int(bool(rst_n)), self.sync[0])
        n["sync_known"] = (True, self.sync_known[0])
        n["tile_reset"] = int(not in_reset)
        n["tile_reset_known"] = reset_known

        # feeders
        n["f1_valid"] = int(bool(eq_valid))
        n["f1_pilot"] = int(bool(eq_valid and eq_pilot))
        n["f1_data"] = (eq_i, eq_q) if eq_valid else self.f1_data
        n["f1_known"] = True if eq_valid else self.f1_known
        n["f2_data"] = self.f1_data if self.f1_valid else self.f2_data
        n["f2_known"] = (self.f1_known if self.f1_valid else self.f2_known) if self.core_known else False
        n["f2_valid"] = self.f1_valid

        # pilot frame
        pilot_in = bool(self.f1_valid and self.f1_pilot)
        locked, slot, misses = self.frame_locked, self.slot, self.misses
        missed, offslot = self.missed, self.offslot
        if not self.frame_locked:
            accept = mark = pilot_in
            if pilot_in:
                locked, slot = 1, 1
        else:
            mark = self.slot == 0
            accept = mark and pilot_in
            slot = (self.slot + 1) % package.FRAME
            if accept:
                misses = 0
            elif mark:
                missed += 1
                misses += 1
                if misses == package.MISS_LIMIT:
                    locked, slot, misses = 0, 0, 0
            elif pilot_in:
                offslot += 1
        n.update(frame_locked=locked, slot=slot, misses=misses, missed=missed, offslot=offslot)
        n["f2_pilot"] = int(accept)
        n["f2_mark"] = int(mark)
        n["pilot_delay"] = (self.f2_pilot,) + self.pilot_delay[:14]
        n["mark_delay"] = (self.f2_mark,) + self.mark_delay[:14]

        # configuration
        # A commit that arrives in reset waits for the reset to end, since the acknowledge is
        # held low and the ring keeps its request up.
        n["held"] = self.held
        if in_reset:
            if commit is not None:
                n["held"] = commit
            commit = None
        elif commit is None and self.held is not None:
            commit = self.held
            n["held"] = None
        busy = accept or self.f2_pilot or any(self.pilot_delay[0:5])
        load_pending = self.fresh and not busy
        n["pending"] = self.received if load_pending else self.pending
        n["received"] = commit if commit is not None else self.received
        n["fresh"] = 1 if commit is not None else (0 if load_pending else self.fresh)
        armed, commits = self.armed, self.commits
        if self.f2_pilot and self.armed:
            commits += 1
            armed = 0
        if load_pending:
            armed = 1
        n["armed"] = armed
        n["commits"] = commits
        n["loop_settings"] = self.pending if self.pilot_delay[5] else self.loop_settings

        # error reduction
        n["error_total"] = int(tiles.err_sum.sum())
        n["error_count"] = int(tiles.err_count.sum())

        # loop filter
        n["normalized"] = sat(rnd(self.error_total * RECIPROCAL[self.error_count], 11), package.EN_W)
        n["count7"] = self.error_count
        n["update7"] = int(self.error_count != 0)
        settings = self.loop_settings
        if self.acquire:
            kp, ki = settings.kp_acq, settings.ki_acq
        else:
            gain = int(self.count7 >= settings.count_hi) + int((self.variance >> 4) < settings.var_lo)
            kp = settings.kp >> (2 - gain)
            ki = settings.ki >> (2 * (2 - gain))
        n["proportional"] = self.normalized * kp
        n["integral_step"] = self.normalized * ki
        n["square"] = (self.normalized * self.normalized) >> 8
        n["update8"] = self.update7
        n["integrator"] = self.integrator
        n["variance"] = self.variance
        n["filter_output"] = 0
        if self.update8:
            integrator = sat(self.integrator + self.integral_step, package.INTEG_W)
            n["integrator"] = integrator
            n["variance"] = (self.variance + ((self.square - self.variance) >> 4)) & ((1 << package.VAR_W) - 1)
            n["filter_output"] = self.proportional + (integrator >> 6)
        n["update9"] = self.update8
        n["accumulator"] = self.accumulator
        if self.update9:
            n["accumulator"] = (self.accumulator + self.filter_output) % (1 << package.ACC_W)

        # sine and cosine
        angle = self.accumulator >> (package.ACC_W - package.PHASE_W)
        n["trig"] = ((table_cosine(angle), table_sine(angle)),) + self.trig[:2]
        n["trig_known"] = (self.core_known,) + self.trig_known[:2]

        # search reduction
        n["distance_totals"] = tuple(int(value) for value in tiles.dist_sum.sum(axis=0))
        n["choice9"] = select_candidate(self.distance_totals, package.preference)
        n["choice10"] = self.choice9
        n["choice_known"] = (self.core_known, self.choice_known[0])

        # capture register
        n["w_valid"] = tiles.out_valid
        n["w_pilot"] = tiles.out_pilot
        n["w_mark"] = self.mark_delay[14]
        n["w_data"] = (tiles.out[0].reshape(-1), tiles.out[1].reshape(-1)) if tiles.out_valid else self.w_data
        if not tiles.flags_known:
            n["w_known"] = False
        else:
            n["w_known"] = tiles.data_known[14] if tiles.out_valid else self.w_known

        # pilot comparator
        n["offsets"], n["differences"] = self.offsets, self.differences
        if self.w_pilot:
            wi, wq = self.w_data
            n["offsets"] = (quad(wi, wq) - self.pilot_quadrants) % 4
            n["differences"] = np.abs(np.abs(wi) - np.abs(wq))
        n["compare16_known"] = (self.w_known if self.w_pilot else self.compare16_known) if self.core_known else False
        n["offset_counts"], n["metric_partial"] = self.offset_counts, self.metric_partial
        if self.compare_valid[0]:
            n["offset_counts"] = tuple(int(count) for count in np.bincount(self.offsets, minlength=4))
            n["metric_partial"] = int(self.differences.sum())
        n["compare17_known"] = ((self.compare16_known if self.compare_valid[0] else self.compare17_known)
                                if self.core_known else False)
        n["compare_valid"] = (self.w_pilot,) + self.compare_valid[:2]
        n["decision"], n["metric"], n["slips"], n["weak"] = self.decision, self.metric, self.slips, self.weak
        if self.compare_valid[1]:
            decision = max(range(4), key=lambda offset: (self.offset_counts[offset], -offset))
            n["metric"] = self.metric_partial
            if self.offset_counts[decision] >= self.loop_settings.votes:
                n["decision"] = decision
                n["slips"] = self.slips + int(decision != self.decision)
            else:
                n["weak"] = self.weak + 1

        # acquisition
        n["acquire"], n["disagreements"] = self.acquire, self.disagreements
        if self.compare_valid[2]:
            lock = self.loop_settings.lock
            disagree = self.metric < lock if self.acquire else self.metric >= lock
            if not disagree:
                n["disagreements"] = 0
            elif self.disagreements == 1:
                n["acquire"] = 1 - self.acquire
                n["disagreements"] = 0
            else:
                n["disagreements"] = 1
        if self.force_acquire is not None:
            n["acquire"] = self.force_acquire

        # delay buffer
        write = None
        if not reset_known:
            n["read_known"] = False
        elif in_reset:
            n["write_address"] = 0
        else:
            read_address = (self.write_address - package.DELAY) % package.SRAM_DEPTH
            n["read_data"] = (self.memory_i[read_address].copy(), self.memory_q[read_address].copy())
            n["read_known"] = bool(self.memory_known[read_address]) and self.core_known
            write = self.write_address
            n["write_address"] = (self.write_address + 1) % package.SRAM_DEPTH
        flag_delay = self.flag_delay
        valid96, pilot96, mark96 = flag_delay[-1]

        # read side and output register
        n["active"], n["slip"] = self.active, self.slip
        if mark96:
            n["active"] = self.decision
            n["slip"] = int(self.decision != self.active)
        n["fec_valid"] = valid96
        n["fec_pilot"] = pilot96
        n["fec_slip"] = int(self.slip and valid96)
        if valid96:
            n["fec_data"] = quadrant_correct(self.read_data[0], self.read_data[1], self.active)
        n["fec_known"] = (self.read_known if valid96 else self.fec_known) if self.core_known else False

        # known state of the core registers
        if not reset_known:
            n["core_known"] = False
        elif in_reset:
            n["core_known"] = True
        else:
            n["core_known"] = (self.core_known and tiles.flags_known
                               and (self.hub_known or not (self.update8 or self.update9))
                               and (self.compare17_known or not self.compare_valid[1]))
        n["hub_known"] = self.core_known

        # tiles see the registers as they stand in this cycle
        port = self.port
        port.rst_n = self.tile_reset
        port.rst_known = self.tile_reset_known
        port.in_valid = self.f2_valid
        port.in_pilot = self.f2_pilot
        port.in_i = self.f2_data[0].reshape(package.TILES, package.LANES)
        port.in_q = self.f2_data[1].reshape(package.TILES, package.LANES)
        port.phase_cos, port.phase_sin = self.trig[2]
        port.choice_index = self.choice10
        port.cfg_threshold = self.pending.thresh
        port.cfg_test_cos = self.pending.test_cos
        port.cfg_test_sin = self.pending.test_sin
        port.cfg_acquire = self.acquire
        port.flags_known = self.core_known
        port.data_known = self.f2_known
        port.phase_known = self.trig_known[2]
        port.choice_known = self.choice_known[1]
        port.cfg_known = self.core_known
        tiles.step(port)

        # clock edge
        if write is not None:
            self.memory_i[write] = self.w_data[0]
            self.memory_q[write] = self.w_data[1]
            self.memory_known[write] = self.w_known and self.core_known
        if in_reset:
            n.update(self._reset_values())
        else:
            flag_delay.appendleft((self.w_valid, self.w_pilot, self.w_mark))
            flag_delay.pop()
        self.__dict__.update(n)


def run_top(top, rst_n, valid, pilot, data_i, data_q, commits=None, probe=None):
    """Runs a stream through a Top and returns its outputs in every cycle."""
    cycles = len(rst_n)
    symbols = top.package.SYMBOLS
    commits = commits or {}
    fec_flags = np.zeros((cycles, 5), np.int8)
    fec_i = np.zeros((cycles, symbols), np.int64)
    fec_q = np.zeros((cycles, symbols), np.int64)
    for cycle in range(cycles):
        fec_valid, fec_pilot, fec_slip, out_i, out_q, flags_known, data_known = top.outputs()
        fec_flags[cycle] = (flags_known, data_known, fec_valid, fec_pilot, fec_slip)
        fec_i[cycle] = out_i
        fec_q[cycle] = out_q
        if probe is not None:
            probe(cycle, top)
        top.step(rst_n[cycle], valid[cycle], pilot[cycle], data_i[cycle], data_q[cycle], commits.get(cycle))
    return fec_flags, fec_i, fec_q
