# Slice traversal schedule and list rules

STACK_ENTRIES = 32
DEEP_THRESHOLD = 16
LIST_BANKS = 4
LIST_WORDS = 256
INDICES_PER_WORD = 8

KIND_LEAF = 0
KIND_END = 1
KIND_OVERFLOW = 2


def words(count):
    return (count + INDICES_PER_WORD - 1) // INDICES_PER_WORD


def leaf_item(kind, reference, tag, handle=0):
    return (reference & 0x7FFFFFFF) | (tag << 31) | (handle << 47) | (kind << 62)


class ListRuleError(AssertionError):
    pass


class Span:
    def __init__(self, node, bank, start, count):
        self.node = node
        self.bank = bank
        self.start = start
        self.count = count

    def __repr__(self):
        return "(node %d, bank %d, start %d, count %d)" % (self.node, self.bank, self.start,
                                                           self.count)


class SpanRecord:
    """What one span did, for the logs and the throughput estimate."""

    def __init__(self, number, span, case, depth, top):
        self.number = number
        self.span = span
        self.case = case
        self.depth = depth
        self.top = top
        self.children = None
        self.overflow = None
        self.hits = [0, 0]
        self.pushed = []

    def line(self):
        top = "-" if self.top is None else "%d/b%d" % (self.top.node, self.top.bank)
        if self.children:
            placed = " ".join("b%d@%d" % child for child in self.children)
        else:
            placed = "overflow (%s)" % self.overflow
        fields = (self.number, self.span.node, self.span.bank, self.span.start,
                  self.span.count, self.case, self.depth, top, placed, self.hits[0],
                  self.hits[1])
        return ("S%-4d node %-4d bank %d start %-3d count %-3d %-7s depth %-2d top %-9s %s  "
                "hits %d/%d" % fields)


class BatchTraversal:
    """Logical schedule of one slice batch."""

    def __init__(self, tree, tags, tester, threshold=DEEP_THRESHOLD,
                 stack_entries=STACK_ENTRIES, bank_words=LIST_WORDS):
        self.tree = tree
        self.tags = tags
        self.tester = tester
        self.threshold = threshold
        self.stack_entries = stack_entries
        self.bank_words = bank_words
        self.count = len(tags)
        assert 1 <= self.count <= 256

        self.banks = [[[0] * INDICES_PER_WORD for _ in range(bank_words)]
                      for _ in range(LIST_BANKS)]
        self.top = [0] * LIST_BANKS
        self.high_water = [0] * LIST_BANKS
        self.stack = []
        self.records = []
        self.items = []
        self.overflowed = set()
        self.box_tests = 0
        self.max_depth = 0

    # List memory

    def write_word(self, bank, address, indices):
        assert len(indices) <= INDICES_PER_WORD
        self.banks[bank][address] = indices + [0] * (INDICES_PER_WORD - len(indices))

    def read_list(self, span):
        indices = []
        for offset in range(words(span.count)):
            indices.extend(self.banks[span.bank][span.start + offset])
        return indices[:span.count]

    def set_top(self, bank, value):
        self.top[bank] = value
        self.high_water[bank] = max(self.high_water[bank], value)

    def check_top(self, what, bank, expected, record):
        if self.top[bank] != expected:
            history = "\n".join(item.line() for item in self.records)
            raise ListRuleError(
                "%s of S%d not at the top of bank %d: top %d, list ends at %d\n%s"
                % (what, record.number, bank, self.top[bank], expected, history))

    # Batch

    def run(self):
        for start in range(0, self.count, INDICES_PER_WORD):
            self.write_word(0, start // INDICES_PER_WORD,
                            list(range(start, min(start + INDICES_PER_WORD, self.count))))
        self.set_top(0, words(self.count))

        current = Span(self.tree.root, 0, 0, self.count)
        while current is not None:
            current = self.run_span(current)

        for bank in range(LIST_BANKS):
            if self.top[bank] != 0:
                raise ListRuleError("bank %d not empty at the end of the batch" % bank)
        return self

    def run_span(self, span):
        number = len(self.records) + 1

        # take the reservation point
        depth = len(self.stack)
        top = self.stack[-1] if self.stack else None
        shallow = top is not None and depth < self.threshold
        case = "shallow" if shallow else ("deep" if top is not None else "empty")
        record = SpanRecord(number, span, case, depth, top)
        self.records.append(record)

        # reserve both child lists
        size = words(span.count)
        eligible = [bank for bank in range(LIST_BANKS)
                    if bank != span.bank and (top is None or bank != top.bank)]
        roomy = [bank for bank in eligible if self.top[bank] + size <= self.bank_words]
        if depth + 2 > self.stack_entries:
            record.overflow = "stack"
        elif len(roomy) < 2:
            record.overflow = "list space"
        else:
            record.children = []
            for bank in roomy[:2]:
                record.children.append((bank, self.top[bank]))
                self.set_top(bank, self.top[bank] + size)

        # pop the next span early in the shallow case
        following = None
        if shallow:
            following = self.stack.pop()

        self.test_span(span, record)
        self.end_span(span, record)

        if not shallow:
            following = self.stack.pop() if self.stack else None
        return following

    def test_span(self, span, record):
        node = self.tree.nodes[span.node]
        packing = [[], []]
        written = [0, 0]
        for slot in self.read_list(span):
            self.box_tests += 1
            overflow_sent = False
            for index, child in enumerate(node.children):
                if not self.tester(slot, span.node, index):
                    continue
                if child.leaf:
                    self.items.append(leaf_item(KIND_LEAF, child.reference, self.tags[slot]))
                elif record.children:
                    record.hits[index] += 1
                    packing[index].append(slot)
                    if len(packing[index]) == INDICES_PER_WORD:
                        bank, start = record.children[index]
                        self.write_word(bank, start + written[index], packing[index])
                        written[index] += 1
                        packing[index] = []
                elif not overflow_sent:
                    record.hits[index] += 1
                    overflow_sent = True
                    self.overflowed.add(slot)
                    self.items.append(leaf_item(KIND_OVERFLOW, span.node, self.tags[slot]))
                else:
                    record.hits[index] += 1

        # flush partial words
        if record.children:
            for index in range(2):
                if packing[index]:
                    bank, start = record.children[index]
                    self.write_word(bank, start + written[index], packing[index])

    def end_span(self, span, record):
        node = self.tree.nodes[span.node]
        size = words(span.count)

        if record.children:
            # trim or release the child lists
            for index, child in enumerate(node.children):
                bank, start = record.children[index]
                self.check_top("trim of child %d" % index, bank, start + size, record)
                if child.leaf or record.hits[index] == 0:
                    self.set_top(bank, start)
                else:
                    self.set_top(bank, start + words(record.hits[index]))

            # push child 1, then child 0
            for index in (1, 0):
                child = node.children[index]
                if child.leaf or record.hits[index] == 0:
                    continue
                bank, start = record.children[index]
                self.stack.append(Span(child.reference, bank, start, record.hits[index]))
                record.pushed.append(index)
            if len(self.stack) > self.stack_entries:
                raise ListRuleError("stack depth %d at S%d" % (len(self.stack), record.number))
            self.max_depth = max(self.max_depth, len(self.stack))

        # release the span's own list
        self.check_top("release", span.bank, span.start + size, record)
        self.set_top(span.bank, span.start)


def traverse_batches(tree, tags, tester, batch_size, **options):
    """Run consecutive batches of batch_size rays; tester takes (ray index, node, child)."""
    batches = []
    for first in range(0, len(tags), batch_size):
        count = min(batch_size, len(tags) - first)

        def batch_tester(slot, node, child, first=first):
            return tester(first + slot, node, child)

        traversal = BatchTraversal(tree, tags[first:first + count], batch_tester, **options)
        traversal.first = first
        batches.append(traversal.run())
    return batches
