"""Transaction-level model of the engine: memory, node cache, registers and responses."""

from . import gf
from . import tree
from .tree import (KIND_COUNTER, KIND_LINE_CHECK, KIND_WRITE_TAG, KIND_INITIALIZE_DONE,
                   STATUS_PASS, STATUS_FAIL, STATUS_REFUSED,
                   OP_READ, OP_WRITE, OP_INITIALIZE)

ID_VALUE = 0x49544531

REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
REG_KEY_LO = 0x0010
REG_KEY_HI = 0x0014
REG_BASE_LO = 0x0018
REG_BASE_HI = 0x001C
REG_LEVEL_OFFSET = 0x0020
REG_ROOT_INDEX = 0x0100
REG_ROOT_LO = 0x0104
REG_ROOT_HI = 0x0108

STATUS_IDLE = 1 << 0
STATUS_READY = 1 << 1
STATUS_TREE_LOST = 1 << 2
STATUS_REFUSED_BIT = 1 << 3
STATUS_ABORTED = 1 << 4

MASK32 = 0xFFFFFFFF


class Memory:
    """Node memory by byte address. A node never written reads as zeros."""

    def __init__(self):
        self.nodes = {}

    def read(self, address):
        return list(self.nodes.get(address, [0] * 8))

    def write(self, address, words):
        self.nodes[address] = list(words)

    def snapshot(self):
        return {address: list(words) for address, words in self.nodes.items()}

    def flip_bit(self, address, word, bit):
        words = self.read(address)
        words[word] ^= 1 << bit
        self.write(address, words)


class Row:
    __slots__ = ("valid", "level", "index", "words", "dirty")

    def __init__(self):
        self.valid = False
        self.level = 0
        self.index = 0
        self.words = [0] * 8
        self.dirty = False


class NodeCache:
    """64 sets of 4 ways, victims chosen invalid first, then round robin per set."""

    SETS = 64
    WAYS = 4

    def __init__(self):
        self.rows = [[Row() for _ in range(self.WAYS)] for _ in range(self.SETS)]
        self.next_way = [0] * self.SETS

    def find(self, level, index):
        for row in self.rows[tree.cache_set(level, index)]:
            if row.valid and row.level == level and row.index == index:
                return row
        return None

    def victim(self, level, index, taken):
        candidates = [row for row in self.rows[tree.cache_set(level, index)] if id(row) not in taken]
        for row in candidates:
            if not row.valid:
                return row
        number = tree.cache_set(level, index)
        for step in range(self.WAYS):
            way = (self.next_way[number] + step) % self.WAYS
            row = self.rows[number][way]
            if id(row) not in taken:
                self.next_way[number] = (way + 1) % self.WAYS
                return row
        raise RuntimeError("no victim")

    def dirty_rows(self):
        return [row for rows in self.rows for row in rows if row.valid and row.dirty]

    def invalidate_all(self):
        for rows in self.rows:
            for row in rows:
                row.valid = False
                row.dirty = False


class Engine:
    # Requests take effect one at a time in descriptor order. That gives the
    # engine's responses for every ID, since requests on different L3 nodes
    # are independent and those on one L3 node are ordered.

    def __init__(self, cipher_key, memory=None):
        self.cipher_key = cipher_key
        self.memory = memory if memory is not None else Memory()
        self.roots = [0] * tree.ROOT_COUNT
        self.channel = []
        self.reset()

    # Reset and configuration

    def reset(self, tag_walk_done=True):
        """Core reset. The root macro keeps its contents, the cache is lost."""
        self.key_h = 0
        self.key_k = 0
        self.key_shadow = 0
        self.node_base = 0
        self.base_shadow = 0
        self.level_offset = [0] * tree.LEVELS
        self.root_select = 0
        self.root_shadow = 0
        self.enable = False
        self.ready = tag_walk_done
        self.tree_lost = True
        self.refused = False
        self.aborted = False
        self.cache = NodeCache()

    @property
    def idle(self):
        return not self.enable and not self.cache.dirty_rows() and not any(
            row.valid for rows in self.cache.rows for row in rows)

    def status(self):
        return ((STATUS_IDLE if self.idle else 0) | (STATUS_READY if self.ready else 0)
                | (STATUS_TREE_LOST if self.tree_lost else 0)
                | (STATUS_REFUSED_BIT if self.refused else 0) | (STATUS_ABORTED if self.aborted else 0))

    def _commit_allowed(self):
        if self.idle:
            return True
        self.refused = True
        return False

    def register_write(self, address, data):
        data &= MASK32
        if address == REG_CONTROL:
            enable = bool(data & 1)
            if enable:
                self.tree_lost = False
            if self.enable and not enable:
                self.drain()
            self.enable = enable
        elif address == REG_STATUS:
            if data & STATUS_REFUSED_BIT:
                self.refused = False
            if data & STATUS_ABORTED:
                self.aborted = False
        elif address == REG_KEY_LO:
            self.key_shadow = data
        elif address == REG_KEY_HI:
            if self._commit_allowed():
                self.key_h = (data << 32) | self.key_shadow
                self.key_k = gf.square_by_network(self.key_h)
        elif address == REG_BASE_LO:
            self.base_shadow = data & ~0x3F & MASK32
        elif address == REG_BASE_HI:
            if self._commit_allowed():
                self.node_base = ((data & 0xFFFF) << 32) | self.base_shadow
        elif REG_LEVEL_OFFSET <= address < REG_LEVEL_OFFSET + 16 and address % 4 == 0:
            if self._commit_allowed():
                self.level_offset[(address - REG_LEVEL_OFFSET) // 4] = data
        elif address == REG_ROOT_INDEX:
            self.root_select = data & 0x7F
        elif address == REG_ROOT_LO:
            self.root_shadow = data
        elif address == REG_ROOT_HI:
            if self._commit_allowed():
                self.roots[self.root_select] = ((data & 0xFFFFFF) << 32) | self.root_shadow

    def register_read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return int(self.enable)
        if address == REG_STATUS:
            return self.status()
        if address == REG_KEY_LO:
            return self.key_shadow
        if address == REG_KEY_HI:
            return self.key_h >> 32
        if address == REG_BASE_LO:
            return self.base_shadow
        if address == REG_BASE_HI:
            return self.node_base >> 32
        if REG_LEVEL_OFFSET <= address < REG_LEVEL_OFFSET + 16 and address % 4 == 0:
            return self.level_offset[(address - REG_LEVEL_OFFSET) // 4]
        if address == REG_ROOT_INDEX:
            return self.root_select
        if address == REG_ROOT_LO:
            return self.roots[self.root_select] & MASK32
        if address == REG_ROOT_HI:
            return self.roots[self.root_select] >> 32
        return 0

    def configure(self, hash_key, node_base, level_offset, roots=None):
        """Register writes of a bring-up, in the order software uses."""
        self.register_write(REG_KEY_LO, hash_key & MASK32)
        self.register_write(REG_KEY_HI, hash_key >> 32)
        self.register_write(REG_BASE_LO, node_base & MASK32)
        self.register_write(REG_BASE_HI, node_base >> 32)
        for level, offset in enumerate(level_offset):
            self.register_write(REG_LEVEL_OFFSET + 4 * level, offset)
        for index, value in enumerate(roots or [0] * tree.ROOT_COUNT):
            self.register_write(REG_ROOT_INDEX, index)
            self.register_write(REG_ROOT_LO, value & MASK32)
            self.register_write(REG_ROOT_HI, value >> 32)

    # Channel side

    def address(self, level, index):
        return tree.node_address(self.node_base, self.level_offset, level, index)

    def _write_node(self, level, index, words):
        address = self.address(level, index)
        self.channel.append(("mreq", tree.metadata_write(level, address)))
        for beat in tree.beats(words):
            self.channel.append(("wb", beat))
        self.memory.write(address, words)

    def _fetch_node(self, request_id, level, index):
        address = self.address(level, index)
        self.channel.append(("mreq", tree.metadata_read(request_id, level, address)))
        return self.memory.read(address)

    def drain(self):
        """Enable falling: write back every dirty row, then invalidate every row."""
        for row in self.cache.dirty_rows():
            self._write_node(row.level, row.index, row.words)
        self.cache.invalidate_all()

    # Requests

    def request(self, descriptor, line_words=None, line_mac=0):
        """Responses of one request, given its data line (read: stored ciphertext
        and stored MAC, write: new ciphertext). Initialize takes no line."""
        fields = tree.decode_request(descriptor)
        op = fields["op"]
        request_id = fields["id"]
        if op == OP_INITIALIZE:
            if not self.ready or self.enable:
                return [tree.response_word(KIND_INITIALIZE_DONE, STATUS_REFUSED, request_id)]
            self.initialize(fields["level"], fields["index"])
            return [tree.response_word(KIND_INITIALIZE_DONE, STATUS_PASS, request_id)]
        second_kind = KIND_WRITE_TAG if op == OP_WRITE else KIND_LINE_CHECK
        if op not in (OP_READ, OP_WRITE) or not self.ready or not self.enable:
            return [tree.response_word(KIND_COUNTER, STATUS_REFUSED, request_id),
                    tree.response_word(second_kind, STATUS_REFUSED, request_id)]
        line = fields["line"]
        words = line_words if line_words is not None else [0] * 8
        if op == OP_READ:
            return self._read(request_id, line, words, line_mac)
        return self._write(request_id, line, words)

    def run(self, sequence):
        """Responses for a sequence of (descriptor, line words, stored MAC) in
        descriptor order. Line words and MAC may be left out."""
        result = []
        for item in sequence:
            descriptor, *line = item
            result += self.request(descriptor, *line)
        return result

    def _path(self, request_id, line, every_level):
        """Look up and verify the path. Returns (passed, rows by level).

        A read stops at the first hit from L0 up. A write needs all four rows,
        so it looks up every level and fetches each one that misses."""
        found = {}
        for level in range(tree.LEVELS):
            row = self.cache.find(level, tree.node_index(line, level))
            if row is not None:
                found[level] = row
                if not every_level:
                    break
        top = max(found) if found and not every_level else tree.LEVELS - 1
        needed = [level for level in range(top + 1) if level not in found]
        if not needed:
            return True, found

        taken = {id(row) for row in found.values()}
        victims = {}
        for level in reversed(needed):
            row = self.cache.victim(level, tree.node_index(line, level), taken)
            taken.add(id(row))
            victims[level] = row
        for level in reversed(needed):
            row = victims[level]
            if row.valid and row.dirty:
                self._write_node(row.level, row.index, row.words)
            row.valid = False
            row.dirty = False

        fetched = {level: self._fetch_node(request_id, level, tree.node_index(line, level))
                   for level in reversed(needed)}
        passed = True
        for level in needed:
            if level == tree.LEVELS - 1:
                parent = self.roots[tree.root_index(line)]
            else:
                parent_words = fetched[level + 1] if level + 1 in fetched else found[level + 1].words
                parent = parent_words[tree.counter_slot(line, level + 1)] & tree.COUNTER_MASK
            index = tree.node_index(line, level)
            if not tree.node_intact(self.key_h, self.cipher_key, level, self.address(level, index),
                                    parent, fetched[level]):
                passed = False
        if not passed:
            return False, found
        for level in needed:
            row = victims[level]
            row.valid = True
            row.level = level
            row.index = tree.node_index(line, level)
            row.words = list(fetched[level])
            row.dirty = False
            found[level] = row
        return True, found

    def _read(self, request_id, line, words, line_mac):
        passed, rows = self._path(request_id, line, every_level=False)
        if not passed:
            return [tree.response_word(KIND_COUNTER, STATUS_FAIL, request_id),
                    tree.response_word(KIND_LINE_CHECK, STATUS_FAIL, request_id)]
        counter = rows[0].words[tree.counter_slot(line, 0)] & tree.COUNTER_MASK
        expected = tree.line_mac_expected(self.key_h, self.cipher_key, line, counter, words)
        status = STATUS_PASS if expected == line_mac & tree.MAC_MASK else STATUS_FAIL
        return [tree.response_word(KIND_COUNTER, STATUS_PASS, request_id, counter),
                tree.response_word(KIND_LINE_CHECK, status, request_id)]

    def _write(self, request_id, line, words):
        passed, rows = self._path(request_id, line, every_level=True)
        if not passed:
            return [tree.response_word(KIND_COUNTER, STATUS_FAIL, request_id),
                    tree.response_word(KIND_WRITE_TAG, STATUS_FAIL, request_id)]
        root = tree.root_index(line)
        self.roots[root] = (self.roots[root] + 1) & tree.COUNTER_MASK
        parent = self.roots[root]
        for level in reversed(range(tree.LEVELS)):
            row = rows[level]
            counters = tree.node_counters(row.words)
            slot = tree.counter_slot(line, level)
            counters[slot] = (counters[slot] + 1) & tree.COUNTER_MASK
            address = self.address(level, tree.node_index(line, level))
            row.words = tree.seal_node(self.key_h, self.cipher_key, level, address, parent, counters)
            row.dirty = True
            parent = counters[slot]
        tag = tree.line_mac_expected(self.key_h, self.cipher_key, line, parent, words)
        return [tree.response_word(KIND_COUNTER, STATUS_PASS, request_id, parent),
                tree.response_word(KIND_WRITE_TAG, STATUS_PASS, request_id, tag)]

    def initialize(self, level, index):
        address = self.address(level, index)
        words = tree.seal_node(self.key_h, self.cipher_key, level, address, 0, [0] * 8)
        self._write_node(level, index, words)

    # Whole-tree helpers for tests

    def initialize_region(self, lines):
        """Initialize every node on the paths of the given lines (enable must be 0)."""
        done = set()
        for line in lines:
            for level in range(tree.LEVELS):
                key = (level, tree.node_index(line, level))
                if key not in done:
                    done.add(key)
                    self.initialize(*key)

    def verify_memory_path(self, line):
        """True when every node of the path in memory is intact under the roots."""
        parent = self.roots[tree.root_index(line)]
        for level in reversed(range(tree.LEVELS)):
            index = tree.node_index(line, level)
            words = self.memory.read(self.address(level, index))
            if not tree.node_intact(self.key_h, self.cipher_key, level, self.address(level, index),
                                    parent, words):
                return False
            parent = words[tree.counter_slot(line, level)] & tree.COUNTER_MASK
        return True
