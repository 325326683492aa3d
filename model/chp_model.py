from dataclasses import dataclass, field

SLOTS = 9
LAGS = 9
TAPS = 8
USERS = 8
SLOT_WORDS = 512
BEATS_PER_USER = 64
ENTRIES_PER_USER = 16

SAMPLE_W = 16
CORR_W = 24
TAP_W = 18
COUNTER_MASK = 0xFFFF

MU_MIN = 0xC000
MU_MAX = 0xFF00
E_FLOOR = 64

USERS_RESET = 8
MU_RESET = 0xF2DD
DELTA_RESET = 0x000100


# number notation

def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return min(max(x, low), high)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# beat format

def unpack_beat(word):
    samples = []
    for c in range(4):
        coefficient = (word >> (32 * c)) & 0xFFFFFFFF
        samples.append((to_signed(coefficient, 16), to_signed(coefficient >> 16, 16)))
    return samples


def pack_beat(samples):
    word = 0
    for c, (i, q) in enumerate(samples):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * c)
    return word


# register port

def stored_users(value):
    value &= 0xF
    if value == 0:
        return 1
    return min(value, USERS)


def stored_mu(value):
    return min(max(value & 0xFFFF, MU_MIN), MU_MAX)


def stored_delta(value):
    return value & 0xFFFFFF


@dataclass(frozen=True)
class Config:
    """The configuration that the core holds when a snapshot opens, as stored by the registers.

    restart is set when a RESTART write has reached the core since the previous snapshot opened.
    """

    users: int = USERS_RESET
    mu: int = MU_RESET
    delta: int = DELTA_RESET
    restart: bool = False
    enable: bool = True

    @classmethod
    def written(cls, users=USERS_RESET, forget=MU_RESET, regularize=DELTA_RESET, restart=False, enable=True):
        return cls(stored_users(users), stored_mu(forget), stored_delta(regularize), restart, enable)


# lag products and sums

def lag_sum(x, y):
    """s_k for one entry, from the 16 samples x of the new snapshot and y of the older one."""
    total_i = 0
    total_q = 0
    for (x_i, x_q), (y_i, y_q) in zip(x, y):
        total_i += x_i * y_i + x_q * y_q
        total_q += x_q * y_i - x_i * y_q
    return rnd(total_i, 17), rnd(total_q, 17)


# lag weights

def lag_weights(mu):
    m = 2 * mu
    weights = [1 << 17]
    for _ in range(LAGS - 1):
        weights.append(rnd(weights[-1] * m, 17))
    return weights


# correlation update

def update_correlations(stored, sums, weights):
    """Returns the new r_0 to r_8 of one entry and whether the entry saturated."""
    forget = weights[2]
    updated = []
    for (r_i, r_q), (s_i, s_q), c in zip(stored, sums, weights):
        updated.append((rnd(forget * r_i, 17) + rnd(c * s_i, 17), rnd(forget * r_q, 17) + rnd(c * s_q, 17)))

    low = -(1 << (CORR_W - 1))
    high = (1 << (CORR_W - 1)) - 1
    if all(low <= part <= high for lag in updated for part in lag):
        return updated, False
    return [(sat(t_i >> 1, CORR_W), sat(t_q >> 1, CORR_W)) for t_i, t_q in updated], True


# solver normalization

def normalize(correlations, delta):
    """Returns rho_0 to rho_8 in Q1.17, or None for a degenerate entry."""
    power = correlations[0][0] + delta
    if power <= 0:
        return None
    shift = 16 - (power.bit_length() - 1)

    def scale(value):
        return value << shift if shift >= 0 else value >> -shift

    rho = [(scale(power), 0)]
    for r_i, r_q in correlations[1:]:
        rho.append((sat(scale(r_i), 18), sat(scale(r_q), 18)))
    return rho


def reciprocal(divisor):
    """The radix-4 divider, floor(2^33 / divisor) for a divisor in [2^16, 2^17)."""
    if not (1 << 16) <= divisor < (1 << 17):
        raise ValueError(f"divisor {divisor:#x} is not normalized")
    return (1 << 33) // divisor


# recursion

@dataclass
class Solution:
    taps: list
    reflections: list
    stopped: bool
    order: int
    degenerate: bool = False
    weights: list = field(default_factory=list)


def levinson(rho):
    """Order-8 Levinson-Durbin recursion on normalized correlations, taps in Q5.13."""
    taps = [(0, 0)] * (TAPS + 1)
    reflections = []
    error = rho[0][0]
    k_limit = (1 << 17) - 1

    for m in range(1, TAPS + 1):
        num_i = rho[m][0] << 13
        num_q = rho[m][1] << 13
        for i in range(1, m):
            a_i, a_q = taps[i]
            r_i, r_q = rho[m - i]
            num_i -= a_i * r_i - a_q * r_q
            num_q -= a_i * r_q + a_q * r_i
        n_i = sat(rnd(num_i, 13), 18)
        n_q = sat(rnd(num_q, 13), 18)

        z = 17 - error.bit_length()
        q = reciprocal(error << z)

        k_i = sat(rnd(n_i * q, 16 - z), 18)
        k_q = sat(rnd(n_q * q, 16 - z), 18)
        k_i = min(max(k_i, -k_limit), k_limit)
        k_q = min(max(k_q, -k_limit), k_limit)

        new_error = error - rnd(k_i * n_i + k_q * n_q, 17)
        if new_error < E_FLOOR:
            reflections += [(0, 0)] * (TAPS + 1 - m)
            return Solution(taps[1:], reflections, True, m - 1)

        updated = list(taps)
        for i in range(1, m):
            b_i, b_q = taps[m - i]
            product_i = k_i * b_i + k_q * b_q
            product_q = k_q * b_i - k_i * b_q
            updated[i] = (sat(taps[i][0] - rnd(product_i, 17), TAP_W), sat(taps[i][1] - rnd(product_q, 17), TAP_W))
        updated[m] = (rnd(k_i, 4), rnd(k_q, 4))
        taps = updated
        reflections.append((k_i, k_q))
        error = new_error

    return Solution(taps[1:], reflections, False, TAPS)


# tap scaling

def tap_gains(mu):
    """v_0 to v_8, mu^-k in Q4.14."""
    inverse = reciprocal(2 * mu)
    gains = [1 << 14]
    for _ in range(TAPS):
        gains.append(rnd(gains[-1] * inverse, 16))
    return gains


def scale_taps(taps, mu):
    gains = tap_gains(mu)
    return [(sat(rnd(a_i * v, 15), TAP_W), sat(rnd(a_q * v, 15), TAP_W)) for (a_i, a_q), v in zip(taps, gains[1:])]


def solve(correlations, delta, mu):
    """One entry's solve from the stored r_0 to r_8, with the written taps w_1 to w_8 in weights."""
    rho = normalize(correlations, delta)
    if rho is None:
        zero = [(0, 0)] * TAPS
        return Solution(list(zero), list(zero), True, 0, True, list(zero))
    solution = levinson(rho)
    solution.weights = scale_taps(solution.taps, mu)
    return solution


# prediction

def predict_sample(weights, history):
    """One predicted coefficient from w_1 to w_8 and the samples y_1 to y_8."""
    total_i = 0
    total_q = 0
    for (w_i, w_q), (y_i, y_q) in zip(weights, history):
        total_i += w_i * y_i - w_q * y_q
        total_q += w_i * y_q + w_q * y_i
    return sat(rnd(total_i, 12), SAMPLE_W), sat(rnd(total_q, 12), SAMPLE_W)


@dataclass(frozen=True)
class Snapshot:
    config: Config
    base: int
    valid: int
    fresh: bool

    @property
    def users(self):
        return self.config.users


class ChpModel:
    """The core's state between snapshots: history, head, stores, counters and the pending restart."""

    def __init__(self):
        # words never written read as None, so a read of power-up contents fails loudly
        self.slots = [[None] * SLOT_WORDS for _ in range(SLOTS)]
        self.correlations = [None] * (USERS * ENTRIES_PER_USER)
        self.taps = [None] * (USERS * ENTRIES_PER_USER)
        self.core_reset()

    def core_reset(self):
        self.head = SLOTS - 1
        self.valid = 0
        self.kept_since_reset = False
        self.previous_users = None
        self.dropped_since_kept = False
        self.restart_pending = False
        self.snapshots = 0
        self.dropped = 0
        self.corr_saturations = 0
        self.solver_stops = 0

    # register views

    def status_snapshots(self):
        return self.snapshots & COUNTER_MASK

    def errors_register(self):
        return self.dropped & COUNTER_MASK

    def saturation_register(self):
        return (self.corr_saturations & COUNTER_MASK) | ((self.solver_stops & COUNTER_MASK) << 16)

    # history access

    def word_samples(self, snapshot, slot, word):
        if not (snapshot.valid >> slot) & 1:
            return [(0, 0)] * 4
        samples = self.slots[slot][word]
        if samples is None:
            raise RuntimeError(f"slot {slot} word {word} read before it was written")
        return samples

    def entry_samples(self, snapshot, slot, entry):
        samples = []
        for word in range(4 * entry, 4 * entry + 4):
            samples += self.word_samples(snapshot, slot, word)
        return samples

    # phases

    def ingest(self, config, beats, tlast=None):
        """Takes the beats of one snapshot up to tlast, and returns the kept Snapshot or None."""
        if not config.enable:
            raise ValueError("no snapshot opens while ENABLE is 0")
        if tlast is None:
            tlast = len(beats) - 1
        if tlast != len(beats) - 1:
            raise ValueError("beats after tlast belong to the next snapshot")
        if config.restart:
            self.restart_pending = True

        slot = (self.head + 1) % SLOTS
        for word, beat in enumerate(beats[:SLOT_WORDS]):
            self.slots[slot][word] = unpack_beat(beat)

        if len(beats) != BEATS_PER_USER * config.users:
            self.dropped += 1
            self.dropped_since_kept = True
            return None

        fresh = (not self.kept_since_reset or self.restart_pending or config.users != self.previous_users
                 or self.dropped_since_kept)
        valid = 1 << slot
        if not fresh:
            valid |= self.valid
        self.head = slot
        self.valid = valid
        self.kept_since_reset = True
        self.previous_users = config.users
        self.dropped_since_kept = False
        self.restart_pending = False
        self.snapshots += 1
        return Snapshot(config, slot, valid, fresh)

    def absorb(self, snapshot):
        weights = lag_weights(snapshot.config.mu)
        for entry in range(ENTRIES_PER_USER * snapshot.users):
            x = self.entry_samples(snapshot, snapshot.base, entry)
            sums = []
            for k in range(LAGS):
                y = self.entry_samples(snapshot, (snapshot.base - k) % SLOTS, entry)
                sums.append(lag_sum(x, y))

            if snapshot.fresh:
                stored = [(0, 0)] * LAGS
            else:
                stored = self.correlations[entry]
                if stored is None:
                    raise RuntimeError(f"correlation entry {entry} read before it was written")

            updated, saturated = update_correlations(stored, sums, weights)
            self.correlations[entry] = updated
            if saturated:
                self.corr_saturations += 1

    def solve(self, snapshot):
        solutions = []
        for entry in range(ENTRIES_PER_USER * snapshot.users):
            solution = solve(self.correlations[entry], snapshot.config.delta, snapshot.config.mu)
            self.taps[entry] = solution.weights
            if solution.stopped:
                self.solver_stops += 1
            solutions.append(solution)
        return solutions

    def predict(self, snapshot):
        """Returns the 64 U egress beats of the prediction of the next snapshot."""
        beats = []
        for entry in range(ENTRIES_PER_USER * snapshot.users):
            weights = self.taps[entry]
            if weights is None:
                raise RuntimeError(f"taps of entry {entry} read before they were written")
            for word in range(4 * entry, 4 * entry + 4):
                history = [self.word_samples(snapshot, (snapshot.base - k + 1) % SLOTS, word)
                           for k in range(1, TAPS + 1)]
                predicted = [predict_sample(weights, [samples[c] for samples in history]) for c in range(4)]
                beats.append(pack_beat(predicted))
        return beats

    def process(self, config, beats, tlast=None):
        """Runs every phase of one snapshot, and returns its prediction, or None when it is dropped."""
        snapshot = self.ingest(config, beats, tlast)
        if snapshot is None:
            return None
        self.absorb(snapshot)
        self.solve(snapshot)
        return self.predict(snapshot)
