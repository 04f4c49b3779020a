# =============================================================================
# cpr_model.py  Cycle-accurate reference model of outwash_cpr
# =============================================================================

import copy
import math

# -----------------------------------------------------------------------------
# Bench timing and fixed constants
# -----------------------------------------------------------------------------

CLK_FIRST = 1000
CLK_PERIOD = 889
RING_FIRST = 3100
RING_PERIOD = 10000

LATENCY = 44
PHASE_BITS_RANGE = (8, 12)

SECTOR_THRESHOLDS = (3, 6, 10, 13, 17, 21, 27)
CORDIC_ANGLES = (2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5, 3, 1)
BIAS = 512
WINDOW_MAX = 21

MASK20 = (1 << 20) - 1
MASK19 = (1 << 19) - 1
MASK14 = (1 << 14) - 1

# Pipeline schedule, in edges after the input edge of a cycle (t + n) or
# after the boundary edge of a block (2b + n)
EDGE_SYMBOL_WRITE = 1
EDGE_BLOCK_SUM = 7
EDGE_WINDOW = 8
EDGE_UNWRAP = 16
EDGE_PI = 18
EDGE_FREQUENCY = 19
EDGE_NCO_WRITE = 3
EDGE_ESTIMATE_READ = 38

# The symbol read edge is not fixed by the specification. Any edge from
# t + 2 to t + 43 gives the same outputs, so t + 40 stands for all of them.
EDGE_SYMBOL_READ = 40


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def code_of(nibble):
    return nibble - 16 if nibble & 8 else nibble


# -----------------------------------------------------------------------------
# Configuration word (ring bits 13 to 0)
# -----------------------------------------------------------------------------

def pack_config(window, kp, ki, hold):
    return (window & 31) | (kp & 15) << 5 | (ki & 15) << 9 | (hold & 1) << 13


def unpack_config(word):
    return {'window': word & 31, 'kp': (word >> 5) & 15,
            'ki': (word >> 9) & 15, 'hold': (word >> 13) & 1}


def clamp_config(word):
    window = word & 31
    window = 1 if window == 0 else min(window, WINDOW_MAX)
    return (word & ~31 & MASK14) | window


DEFAULT_CONFIG = pack_config(21, 3, 7, 0)


def pack_status(estimate, frequency):
    return (estimate & 0xFFF) << 14 | (frequency & MASK14)


# -----------------------------------------------------------------------------
# Arithmetic units
# -----------------------------------------------------------------------------

def sector(code_i, code_q, thresholds=None):
    thresholds = thresholds or SECTOR_THRESHOLDS
    level_i = 2 * code_i + 1
    level_q = 2 * code_q + 1
    if level_i > 0 and level_q > 0:
        x, y, base = level_i, level_q, 0
    elif level_i < 0 and level_q > 0:
        x, y, base = level_q, -level_i, 16
    elif level_i < 0 and level_q < 0:
        x, y, base = -level_i, -level_q, 32
    else:
        x, y, base = -level_q, level_i, 48
    low = min(x, y)
    high = max(x, y)
    k = sum(1 for t in thresholds if 32 * low >= t * high)
    return base + k if y < x else base + 15 - k


def estimator_input(window_x, window_y):
    return -window_x, -window_y


def cordic(x0, y0):
    if x0 < 0:
        x, y, z = -x0, -y0, 8192
    else:
        x, y, z = x0, y0, 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = signed(x, 21)
        y = signed(y, 21)
        z &= MASK14
    return z


def bias_removal(z):
    return ((z + BIAS + 8) & MASK14) >> 4


def unwrap(a, previous):
    m = ((previous - a + 512) & 0xFFF) >> 10
    return (a + 1024 * m) & 0xFFF


def pi_update(integrator, d, kp, ki):
    full = d << 12
    integrator = saturate(integrator + (full >> ki), 24)
    result = saturate((integrator + (full >> kp)) >> 10, 14)
    return integrator, result


def sine_table(phase_bits):
    quarter = 1 << (phase_bits - 2)
    return [math.floor(255 * math.sin(2 * math.pi * (i + 0.5) / (1 << phase_bits)) + 0.5)
            for i in range(quarter)]


def cosine_sine(psi, phase_bits, table):
    quarter = 1 << (phase_bits - 2)
    u = psi >> (phase_bits - 2)
    i = psi & (quarter - 1)
    if u == 0:
        return table[quarter - 1 - i], table[i]
    if u == 1:
        return -table[i], table[quarter - 1 - i]
    if u == 2:
        return -table[quarter - 1 - i], -table[i]
    return table[i], -table[quarter - 1 - i]


def rotate(level_i, level_q, cosine, sine):
    si = level_i * cosine + level_q * sine
    sq = level_q * cosine - level_i * sine
    return (saturate(_round128(si), 6), saturate(_round128(sq), 6))


def _round128(value):
    magnitude = (abs(value) + 64) >> 7
    return -magnitude if value < 0 else magnitude


class Tables:
    """Lookup tables for one PHASE_BITS value."""

    def __init__(self, phase_bits=8, thresholds=None):
        check(PHASE_BITS_RANGE[0] <= phase_bits <= PHASE_BITS_RANGE[1],
              'PHASE_BITS out of range')
        self.phase_bits = phase_bits
        self.sector = [sector(code_of(b & 15), code_of(b >> 4), thresholds)
                       for b in range(256)]
        self.level_i = [2 * code_of(b & 15) + 1 for b in range(256)]
        self.level_q = [2 * code_of(b >> 4) + 1 for b in range(256)]
        self.vector_x = [round_away(127 * math.cos(2 * math.pi * q / 64)) for q in range(64)]
        self.vector_y = [round_away(127 * math.sin(2 * math.pi * q / 64)) for q in range(64)]
        self.sine = sine_table(phase_bits)
        size = 1 << phase_bits
        pairs = [cosine_sine(psi, phase_bits, self.sine) for psi in range(size)]
        self.cos = [c for c, _ in pairs]
        self.sin = [s for _, s in pairs]


# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

class Ram:
    """One-write, one-read memory with per-edge collision checks."""

    def __init__(self, name, depth):
        self.name = name
        self.words = [None] * depth
        self.reads = []
        self.writes = []

    def begin(self):
        self.reads = []
        self.writes = []

    def read(self, address):
        self.reads.append(address)
        return self.words[address]

    def write(self, address, fields):
        self.writes.append(address)
        word = dict(self.words[address] or {})
        word.update(fields)
        self.words[address] = word

    def end(self, edge):
        check(len(self.writes) <= 1,
              '%s RAM: %d writes at edge %d' % (self.name, len(self.writes), edge))
        check(len(self.reads) <= 1,
              '%s RAM: %d reads at edge %d' % (self.name, len(self.reads), edge))
        for address in self.reads:
            check(address not in self.writes,
                  '%s RAM: read and write at address %d at edge %d'
                  % (self.name, address, edge))


# -----------------------------------------------------------------------------
# Main domain
# -----------------------------------------------------------------------------

class MainDomain:

    def __init__(self, tables, estimator=None):
        self.tables = tables
        self.estimator = estimator or estimator_input
        self.shift = 20 - tables.phase_bits
        self.reset_s1 = None
        self.reset_s2 = None
        self.req_s1 = None
        self.req_s2 = None
        self.status_ack_s1 = None
        self.status_ack_s2 = None
        self.symbol_ram = Ram('symbol', 64)
        self.sum_ram = Ram('sum', 32)
        self.estimate_ram = Ram('estimate', 32)
        self.epoch = 0
        self.known = False
        self.in_reset = None
        self.n = None
        self.fec_valid = None
        self.fec_data = None
        self.ready = None
        self.ack = None
        self.status_req = None
        self.status_data = None
        self.events = []

    # snapshot seen by the ring domain
    def exported(self):
        return (self.ready, self.ack, self.status_req, self.status_data)

    def clock(self, rst_n, valid, data, ring):
        for ram in (self.symbol_ram, self.sum_ram, self.estimate_ram):
            ram.begin()
        if self.reset_s2 is None:
            self.known = False
            self.in_reset = None
            self.fec_valid = None
            self.fec_data = None
            self.ready = self.ack = self.status_req = self.status_data = None
        elif self.reset_s2 == 0:
            self.reset()
        else:
            self.step(valid, data, ring)
        for ram in (self.symbol_ram, self.sum_ram, self.estimate_ram):
            ram.end(self.n if self.n is not None else -1)

        # The synchroniser flops have no reset, so they keep sampling the
        # other domain through a reset of their own.
        ring_req, ring_send, ring_status_ack = ring
        self.req_s2, self.req_s1 = self.req_s1, ring_req
        self.status_ack_s2, self.status_ack_s1 = self.status_ack_s1, ring_status_ack
        self.reset_s2, self.reset_s1 = self.reset_s1, rst_n

    def reset(self):
        if not self.in_reset:
            self.epoch += 1
        self.known = True
        self.in_reset = True
        self.n = None

        # crossing
        self.ready = 0
        self.ack = 0
        self.pend_copy = DEFAULT_CONFIG
        self.pend_flag = 0
        self.active = DEFAULT_CONFIG
        self.status_req = 0
        if self.status_data is None:
            self.status_data = 0

        # outputs and loop state
        self.fec_valid = 0
        self.fec_data = ((0, 0),) * 32
        self.f_reg = 0
        self.p = 0
        self.integrator = 0
        self.pi_result = 0
        self.hold_count = 0
        self.estimate_used = 0
        self.updated = False

        # histories of the epoch
        self.valid = []
        self.data = []
        self.phi = []
        self.freq = []
        self.sum_x = []
        self.sum_y = []
        self.active_after = []
        self.window = {}
        self.window_read = {}
        self.cumulative = {}
        self.window_sum = {}
        self.estimate = {}
        self.difference = {}
        self.pi_held = {}
        self.estimate_word = {}
        self.symbol_word = {}

    def config_after(self, edge):
        return unpack_config(self.active_after[edge]) if edge >= 0 else unpack_config(DEFAULT_CONFIG)

    def step(self, valid, data, ring):
        if self.in_reset:
            self.in_reset = False
            self.n = 0
        else:
            self.n += 1
        n = self.n
        ring_req, ring_send, ring_status_ack = ring
        check(self.req_s2 is not None and self.status_ack_s2 is not None,
              'main domain left reset with unknown crossing synchronisers')
        even = n % 2 == 0

        # configuration crossing
        load = self.req_s2 and not self.ack
        if load:
            check(ring_send is not None, 'unknown send register loaded')
        next_active = self.pend_copy if (even and self.pend_flag) else self.active
        next_pend_copy = ring_send if load else self.pend_copy
        next_pend_flag = 1 if load else (0 if even else self.pend_flag)
        next_ack = self.req_s2

        # status crossing
        next_status_req = self.status_req
        next_status_data = self.status_data
        if not self.status_req and not self.status_ack_s2:
            next_status_req = 1
            next_status_data = pack_status(self.p, self.f_reg)
        elif self.status_req and self.status_ack_s2:
            next_status_req = 0

        self.datapath(n, valid, data)

        self.ready = 1
        self.ack = next_ack
        self.pend_copy = next_pend_copy
        self.pend_flag = next_pend_flag
        self.active = next_active
        self.active_after.append(next_active)
        self.status_req = next_status_req
        self.status_data = next_status_data

    # -------------------------------------------------------------------------
    # Datapath, one edge
    # -------------------------------------------------------------------------

    def datapath(self, n, valid, data):
        tables = self.tables
        epoch = self.epoch

        # input flops, NCO and ramps of cycle n
        f_now = self.f_reg
        if n == 0:
            phi = 0
        else:
            phi = (self.phi[n - 1] + 32 * self.valid[n - 1] * self.freq[n - 1]) & MASK20
        self.valid.append(1 if valid else 0)
        self.data.append(data if valid else None)
        self.phi.append(phi)
        self.freq.append(f_now)

        # sector, corrected angle, lane vectors and cycle sum of cycle n
        sum_x = 0
        sum_y = 0
        if valid:
            sectors = tables.sector
            vector_x = tables.vector_x
            vector_y = tables.vector_y
            for lane in range(32):
                ramp = ((phi + lane * f_now) & MASK20) >> 12
                q = (4 * sectors[data[lane]] - ramp) & 63
                sum_x += vector_x[q]
                sum_y += vector_y[q]
        self.sum_x.append(sum_x)
        self.sum_y.append(sum_y)

        # symbol RAM write of cycle n - 1
        t = n - EDGE_SYMBOL_WRITE
        if t >= 0 and self.valid[t]:
            self.symbol_ram.write(t % 64, {'data': self.data[t], 'owner': (epoch, t)})

        # symbol RAM read of cycle n - 40
        t = n - EDGE_SYMBOL_READ
        if t >= 0:
            self.symbol_word[t] = self.symbol_ram.read(t % 64)

        # block sum and sum RAM read
        b, phase = divmod(n - EDGE_BLOCK_SUM, 2)
        if phase == 0 and b >= 0:
            window = self.config_after(n - 1)['window']
            previous = self.window.get(b - 1, unpack_config(DEFAULT_CONFIG)['window'])
            self.window[b] = window
            if window != previous:
                self.hold_count = window
            else:
                self.hold_count = max(self.hold_count - 1, 0)
            self.pi_held[b] = self.hold_count > 0
            if b < window:
                self.window_read[b] = (0, 0, 0)
            else:
                word = self.sum_ram.read((b - window) % 32)
                check(word is not None and word['owner'] == (epoch, b - window),
                      'sum RAM entry of block %d not written in this epoch' % (b - window))
                self.window_read[b] = (word['cx'], word['cy'], word['cn'])

        # cumulative sums, sum RAM write and window sum
        b, phase = divmod(n - EDGE_WINDOW, 2)
        if phase == 0 and b >= 0:
            block_x = self.sum_x[2 * b] + self.sum_x[2 * b + 1]
            block_y = self.sum_y[2 * b] + self.sum_y[2 * b + 1]
            count = self.valid[2 * b] + self.valid[2 * b + 1]
            cx, cy, cn = self.cumulative.get(b - 1, (0, 0, 0))
            cx = (cx + block_x) & MASK19
            cy = (cy + block_y) & MASK19
            cn = (cn + count) & 255
            self.cumulative[b] = (cx, cy, cn)
            self.sum_ram.write(b % 32, {'cx': cx, 'cy': cy, 'cn': cn, 'owner': (epoch, b)})
            rx, ry, rn = self.window_read[b]
            self.window_sum[b] = (signed(cx - rx, 19), signed(cy - ry, 19), (cn - rn) & 255)
            self.cumulative.pop(b - 2, None)

        # CORDIC, bias removal, unwrap and estimate RAM write of the centre block
        b, phase = divmod(n - EDGE_UNWRAP, 2)
        if phase == 0 and b >= 0:
            wx, wy, wn = self.window_sum[b]
            if wn == 0:
                e = self.p
            else:
                x0, y0 = self.estimator(wx, wy)
                e = unwrap(bias_removal(cordic(x0, y0)), self.p)
            self.difference[b] = signed(e - self.p, 12)
            self.estimate[b] = e
            self.p = e
            centre = b - (self.window[b] - 1) // 2
            self.estimate_ram.write(centre % 32, {'e': e, 'tag': 1, 'e_owner': (epoch, centre)})

        # PI filter
        b, phase = divmod(n - EDGE_PI, 2)
        if phase == 0 and b >= 0:
            config = self.config_after(n - 1)
            if config['hold'] or self.pi_held[b]:
                self.updated = False
            else:
                self.integrator, self.pi_result = pi_update(
                    self.integrator, self.difference[b], config['kp'], config['ki'])
                self.updated = True

        # frequency register
        b, phase = divmod(n - EDGE_FREQUENCY, 2)
        if phase == 0 and b >= 0 and self.updated:
            if self.pi_result != self.f_reg:
                self.events.append(('frequency', epoch, n, b, self.pi_result))
            self.f_reg = self.pi_result

        # estimate RAM write of the NCO state
        k, phase = divmod(n - EDGE_NCO_WRITE, 2)
        if phase == 0 and k >= 0:
            self.estimate_ram.write(k % 32, {
                'phi16': self.phi[2 * k] >> 4, 'f': self.freq[2 * k],
                'v0': self.valid[2 * k], 'tag': 0, 'owner': (epoch, k)})

        # estimate RAM read for the derotator
        k, phase = divmod(n - EDGE_ESTIMATE_READ, 2)
        if phase == 0 and k >= 0:
            word = self.estimate_ram.read(k % 32)
            check(word is not None and word.get('owner') == (epoch, k),
                  'estimate RAM NCO state of block %d not written in this epoch' % k)
            if word['tag']:
                check(word.get('e_owner') == (epoch, k),
                      'estimate RAM tag set by another block for block %d' % k)
                self.estimate_used = word['e']
            else:
                self.events.append(('tag clear', epoch, n, k))
            self.estimate_word[k] = (word['phi16'], word['f'], word['v0'], self.estimate_used)
            self.estimate_word.pop(k - 4, None)

        # derotator output
        t = n - LATENCY
        if t >= 0:
            if self.valid[t]:
                word = self.symbol_word.pop(t)
                check(word is not None and word['owner'] == (epoch, t),
                      'symbol RAM word of cycle %d not written in this epoch' % t)
                self.fec_valid = 1
                self.fec_data = self.derotate(t, word['data'])
            else:
                self.symbol_word.pop(t, None)
                self.fec_valid = 0

    def derotate(self, t, data):
        tables = self.tables
        k, c = divmod(t, 2)
        phi16, f, v0, e = self.estimate_word[k]
        base = 16 * phi16 + 32 * c * v0 * f + 256 * e
        shift = self.shift
        cos = tables.cos
        sin = tables.sin
        level_i = tables.level_i
        level_q = tables.level_q
        out = []
        for lane in range(32):
            psi = ((base + lane * f) & MASK20) >> shift
            out.append(rotate(level_i[data[lane]], level_q[data[lane]], cos[psi], sin[psi]))
        return tuple(out)


# -----------------------------------------------------------------------------
# Ring domain
# -----------------------------------------------------------------------------

class RingDomain:

    def __init__(self):
        self.reset_s1 = None
        self.reset_s2 = None
        self.ack_s1 = self.ack_s2 = None
        self.ready_s1 = self.ready_s2 = None
        self.status_req_s1 = self.status_req_s2 = None
        self.clear(None)
        self.sends = []

    def clear(self, value):
        if value is None:
            self.cfg = self.sr = self.req = self.send = self.pend = None
            self.shadow = self.status_ack = self.ready_s3 = None
        else:
            self.cfg = DEFAULT_CONFIG
            self.sr = 0
            self.req = 0
            if self.send is None:
                self.send = DEFAULT_CONFIG
            self.pend = 1
            self.shadow = 0
            self.status_ack = 0
            self.ready_s3 = 0

    def exported(self):
        return (self.req, self.send, self.status_ack)

    @property
    def so(self):
        return None if self.sr is None else self.sr & 1

    def clock(self, m, pins, main):
        rst_n, si, shift, capture, update = pins
        if self.reset_s2 is None:
            self.clear(None)
        elif self.reset_s2 == 0:
            self.clear(0)
        else:
            self.step(m, si, shift, capture, update, main)

        # synchronisers, never reset
        ready, ack, status_req, status_data = main
        self.ack_s2, self.ack_s1 = self.ack_s1, ack
        self.ready_s2, self.ready_s1 = self.ready_s1, ready
        self.status_req_s2, self.status_req_s1 = self.status_req_s1, status_req
        self.reset_s2, self.reset_s1 = self.reset_s1, rst_n

    def step(self, m, si, shift, capture, update, main):
        check(None not in (self.ack_s2, self.ready_s2, self.status_req_s2),
              'ring domain left reset with unknown crossing synchronisers')
        status_data = main[3]
        idle = not self.req and not self.ack_s2
        due = self.pend or update or (self.ready_s2 and not self.ready_s3)
        cfg_next = clamp_config(self.sr & MASK14) if update else self.cfg
        if capture:
            sr_next = (self.shadow << 14) | self.cfg
        elif shift:
            sr_next = (si << 39) | (self.sr >> 1)
        else:
            sr_next = self.sr
        if idle and due:
            self.req = 1
            self.send = cfg_next
            self.pend = 0
            self.sends.append((m, cfg_next))
        else:
            if self.req and self.ack_s2:
                self.req = 0
            if due:
                self.pend = 1
        if self.status_req_s2 and not self.status_ack:
            check(status_data is not None, 'unknown status loaded into the shadow')
            self.shadow = status_data
        self.status_ack = self.status_req_s2
        self.ready_s3 = self.ready_s2
        self.cfg = cfg_next
        self.sr = sr_next


# -----------------------------------------------------------------------------
# Two-clock simulation on the bench edge times
# -----------------------------------------------------------------------------

def clk_time(k):
    return CLK_FIRST + CLK_PERIOD * k


def ring_time(m):
    return RING_FIRST + RING_PERIOD * m


def ring_edges_for(clk_edges):
    """Ring edges whose check falls before the check of the last clk edge."""
    last_check = clk_time(clk_edges - 1) + 444
    return (last_check - RING_FIRST - 5000) // RING_PERIOD + 1


class Result:
    pass


class Simulation:
    """Both domains, advanced edge by edge on the bench edge times.

    The lines are read as each edge is reached, so a test can still change
    the stimulus after the simulated time. The crossing registers are kept
    for every edge (main: status_req, ack; ring: req, status_ack, shadow).
    """

    def __init__(self, clk_lines, ring_lines, phase_bits=8, estimator=None, thresholds=None):
        self.clk_lines = clk_lines
        self.ring_lines = ring_lines
        self.main = MainDomain(Tables(phase_bits, thresholds), estimator)
        self.ring = RingDomain()
        self.k = 0
        self.m = 0

        result = Result()
        result.fec = []
        result.so = []
        result.f_reg = []
        result.estimate = []
        result.epoch = []
        result.edge = []
        result.active = []
        result.ring_cfg = []
        result.integrator = []
        result.status_req = []
        result.status_data = []
        result.ack = []
        result.ring_req = []
        result.status_ack = []
        result.shadow = []
        result.phase_bits = phase_bits
        self.result = result

    def advance(self):
        main = self.main
        ring = self.ring
        result = self.result
        k = self.k
        m = self.m
        t_clk = clk_time(k) if k < len(self.clk_lines) else None
        t_ring = ring_time(m) if m < len(self.ring_lines) else None
        do_clk = t_clk is not None and (t_ring is None or t_clk <= t_ring)
        do_ring = t_ring is not None and (t_clk is None or t_ring <= t_clk)

        # Both domains sample the other's state from before a shared edge
        main_view = main.exported()
        ring_view = ring.exported()

        if do_clk:
            rst_n, valid, data = self.clk_lines[k]
            main.clock(rst_n, valid, data, ring_view)
            if main.known:
                result.fec.append((main.fec_valid, main.fec_data))
                result.f_reg.append(main.f_reg if not main.in_reset else 0)
                result.estimate.append(main.p if not main.in_reset else 0)
                result.active.append(main.active)
                result.integrator.append(main.integrator if not main.in_reset else 0)
            else:
                result.integrator.append(None)
                result.fec.append(None)
                result.f_reg.append(None)
                result.estimate.append(None)
                result.active.append(None)
            result.epoch.append(main.epoch if main.known else None)
            result.edge.append(main.n if (main.known and not main.in_reset) else None)
            result.status_req.append(main.status_req)
            result.status_data.append(main.status_data)
            result.ack.append(main.ack)
            self.k += 1
        if do_ring:
            ring.clock(m, self.ring_lines[m], main_view)
            result.so.append(ring.so)
            result.ring_cfg.append(ring.cfg)
            result.ring_req.append(ring.req)
            result.status_ack.append(ring.status_ack)
            result.shadow.append(ring.shadow)
            self.m += 1

    def run_to(self, time):
        """Take every edge at or before the given time in ps."""
        while True:
            t_clk = clk_time(self.k) if self.k < len(self.clk_lines) else None
            t_ring = ring_time(self.m) if self.m < len(self.ring_lines) else None
            following = min(t for t in (t_clk, t_ring, time + 1) if t is not None)
            if following > time:
                return self.result
            self.advance()

    def probe(self, time):
        """Crossing traces up to the given time, from a copy of the state.

        The handshakes do not depend on the datapath, so the copy leaves it
        out and shares the memories and histories, which it never touches.
        """
        other = copy.copy(self)
        other.main = copy.copy(self.main)
        other.main.datapath = lambda n, valid, data: None
        other.main.active_after = []
        other.ring = copy.copy(self.ring)
        other.ring.sends = []
        other.result = Result()
        for name in ('fec', 'so', 'f_reg', 'estimate', 'epoch', 'edge', 'active', 'ring_cfg',
                     'integrator', 'status_req', 'status_data', 'ack', 'ring_req', 'status_ack', 'shadow'):
            setattr(other.result, name, [None] * len(getattr(self.result, name)))
        return other.run_to(time)

    def finish(self):
        while self.k < len(self.clk_lines) or self.m < len(self.ring_lines):
            self.advance()
        result = self.result
        main = self.main
        result.phi = main.phi if main.known and not main.in_reset else []
        result.events = main.events
        result.sends = self.ring.sends
        return result


def simulate(clk_lines, ring_lines, phase_bits=8, estimator=None, thresholds=None):
    """Run both domains.

    clk_lines: (rst_n, eq_valid, 32 lane bytes) for each clk edge.
    ring_lines: (ring_rst_n, ring_si, ring_shift, ring_capture, ring_update)
    for each ring edge. Returns per-edge outputs, None where unknown.
    """
    return Simulation(clk_lines, ring_lines, phase_bits, estimator, thresholds).finish()


# -----------------------------------------------------------------------------
# Schedule figures
# -----------------------------------------------------------------------------

def frequency_loop_edges():
    """Edges from the NCO load of phi(2b - 1) to the first load the new f changes.

    The NCO register holding phi(t) loads at edge t. The frequency register
    loads at 2b + 19 and applies from the following block, whose second
    cycle's phase is the first to use it.
    """
    nco_load = -1
    first_block = (EDGE_FREQUENCY + 1) // 2
    first_changed = 2 * first_block + 1
    return first_changed - nco_load


def fixed_latency_edges():
    return LATENCY
