import bisect
import random

NUM_PARTITIONS = 8
NUM_BOUNDARIES = NUM_PARTITIONS - 1
NUM_SETS = 256
NUM_WAYS = 2
MASK64 = (1 << 64) - 1

# The bench answers a key sent to a partition that never owned it with this
# value. next_hop() never returns it, so a misrouted key cannot pass a check.
NO_ROUTE = 0xFFFFFF


# KEY FUNCTIONS

def set_index(key):
    value = 0
    for byte in range(8):
        value ^= (key >> (8 * byte)) & 0xFF
    return value


def partition(key, boundaries):
    return sum(1 for bound in boundaries if key >= bound)


def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def next_hop(key, version):
    return mix64(key ^ ((version + 1) * 0xD1B54A32D192ED03 & MASK64)) % NO_ROUTE


def key_with_set(high_bits, wanted_set):
    """Key with the given bits 63:8 whose set index is wanted_set."""
    high = high_bits & ~0xFF & MASK64
    return high | (set_index(high) ^ wanted_set)


# PARTITIONS

def partition_answer(key, port, tables, switched):
    """Next hop that partition `port` returns for `key`.

    tables[v] holds the boundaries of table version v. The neighbor loads a
    version before software commits it (switched is the newest loaded one)
    and keeps answering keys of older versions that it still owns, because
    requests routed by the old boundaries drain after the commit.
    """
    for version in range(switched, -1, -1):
        if partition(key, tables[version]) == port:
            return next_hop(key, version)
    return NO_ROUTE


def equal_share_boundaries(keys):
    ordered = sorted(keys)
    share = len(ordered) // NUM_PARTITIONS
    return [ordered[share * (i + 1)] for i in range(NUM_BOUNDARIES)]


# CACHE

class Cache:
    """One selector's cache as the ports see it.

    Every selector holds the same rows, so one instance stands for all
    twelve. The alternating bit is per selector and is passed in. It is 0
    after rst_n and flips on every miss that its selector enqueues, so a
    lookup uses the parity of that selector's earlier misses.
    """

    def __init__(self):
        self.rows = [[None] * NUM_WAYS for _ in range(NUM_SETS)]

    def lookup(self, key, epoch):
        for entry in self.rows[set_index(key)]:
            if entry and entry["epoch"] == epoch and entry["key"] == key:
                return entry["next_hop"]
        return None

    def victim(self, key, epoch, alternating_bit):
        row = self.rows[set_index(key)]
        for way in range(NUM_WAYS):
            if row[way] is None or row[way]["epoch"] != epoch:
                return way
        return alternating_bit

    def read_row(self, key):
        return list(self.rows[set_index(key)])

    def fill(self, key, value, victim, kept_row, request_epoch, epoch):
        """Write a fill as the fill unit assembles it.

        kept_row is the row as the winner read it at its lookup, so a write
        to the set since then is undone.
        """
        row = [None] * NUM_WAYS
        kept = 1 - victim
        if kept_row[kept] and kept_row[kept]["epoch"] == epoch:
            row[kept] = kept_row[kept]
        if request_epoch == epoch:
            row[victim] = {"key": key, "epoch": epoch, "next_hop": value}
        self.rows[set_index(key)] = row
        return request_epoch == epoch


def fill_outcomes(keys, epoch=1):
    """Keys of one set filled in turn, each by a lone contention.

    The winner's alternating bit is not visible at the ports, so every
    choice is followed. Returns, after each fill, the keys that hit in every
    outcome, the keys that hit in some outcome, and the number that hit.
    """
    caches = [Cache()]
    steps = []
    for index, key in enumerate(keys):
        grown = []
        for cache in caches:
            for bit in range(NUM_WAYS):
                trial = Cache()
                trial.rows = [list(row) for row in cache.rows]
                victim = trial.victim(key, epoch, bit)
                trial.fill(key, next_hop(key, 0), victim, trial.read_row(key), epoch, epoch)
                grown.append(trial)
        caches = grown
        hitting = [{k for k in keys[:index + 1] if cache.lookup(k, epoch) is not None} for cache in caches]
        counts = {len(found) for found in hitting}
        if len(counts) != 1:
            raise ValueError("fills leave different numbers of keys")
        steps.append((set.intersection(*hitting), set.union(*hitting), counts.pop()))
    return steps


# WORKLOAD

class BiasedWorkload:
    """Zipf popularity over a fixed key set with periodic bias change.

    Rank r (from 1) is drawn with probability proportional to 1 / r. After
    every `change_every` draws, `changes` ranks drawn from 1 to `top` swap
    keys with as many ranks drawn uniformly from below the top.
    """

    def __init__(self, keys, seed, change_every=1000, changes=10, top=100):
        self.random = random.Random(seed)
        self.by_rank = list(keys)
        self.random.shuffle(self.by_rank)
        self.change_every = change_every
        self.changes = changes
        self.top = top
        total = 0.0
        self.cumulative = []
        for rank in range(1, len(self.by_rank) + 1):
            total += 1.0 / rank
            self.cumulative.append(total)
        self.drawn = 0

    def change_bias(self):
        popular = self.random.sample(range(self.top), self.changes)
        unpopular = self.random.sample(range(self.top, len(self.by_rank)), self.changes)
        for high, low in zip(popular, unpopular):
            self.by_rank[high], self.by_rank[low] = self.by_rank[low], self.by_rank[high]

    def draw(self):
        if self.drawn and self.drawn % self.change_every == 0:
            self.change_bias()
        self.drawn += 1
        point = self.random.random() * self.cumulative[-1]
        rank = bisect.bisect_left(self.cumulative, point)
        return self.by_rank[min(rank, len(self.by_rank) - 1)]


def distinct_keys(count, seed):
    source = random.Random(seed)
    keys = set()
    while len(keys) < count:
        keys.add(source.getrandbits(64))
    return sorted(keys)


def best_hit_ratio(cache_entries, key_count):
    """Share of draws that the most popular keys cover (an upper bound)."""
    harmonic = sum(1.0 / rank for rank in range(1, key_count + 1))
    held = sum(1.0 / rank for rank in range(1, cache_entries + 1))
    return held / harmonic
