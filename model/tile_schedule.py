#!/usr/bin/env python3
# ------------------------------------------------------------------
# tile_schedule.py   Cycle schedule of the Cholesky tile
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Pipeline depths of sie_chol_tile and sie_pivot
# ------------------------------------------------------------------

RESULT_LATENCY = 10      # issue to the column store write of L, usable next
PIVOT_LATENCY = 15       # issue of a pivot's last term to rs usable
RESULT_PUSH = 9          # issue to the write queue push of an L or W word
INVERSE_PUSH = 6         # issue to the INVERSE queue push of an R^-1 result
READ_LATENCY = 4         # FACTOR read grant to the operand in the queue
OPERAND_DEPTH = 5
INVERSE_DEPTH = 8
ROWS = 16


def word_address(row, pair):
    half = row // 2
    return half * (half + row % 2) + pair


# ------------------------------------------------------------------
# Issue order
# ------------------------------------------------------------------

def insert_positions(p):
    # Positions are block columns, -1 before the first block. The pivot of
    # row 2p-2, the last entry of row 2p-1 and its pivot follow blocks 0, 1
    # and 2 of row pair p.
    if p == 1 or p == 8:
        return -1, -1, -1
    return 0, 1, 2


def factor_terms():
    # Each term is (kind, row, column, first, last, needs), and needs lists
    # the conditions checked at issue.
    for p in range(1, 9):
        row = 2 * p - 2
        last_position = 2 * p - 1 if p <= 7 else -1
        pivot_at, last_at, next_at = insert_positions(p)
        for position in range(-1, last_position + 1):
            if position >= 0:
                j = position
                if j == 0:
                    for h in range(2):
                        yield ('L', 2 * p + h, 0, True, True, [('r', 2 * p + h, 0), ('rs', 0)])
                else:
                    for k in range(j):
                        for h in range(2):
                            r = 2 * p + h
                            needs = [('store', r, k), ('operand',)]
                            if k == 0:
                                needs.append(('r', r, j))
                            if k == j - 1:
                                needs.append(('rs', j))
                            pop = h == 1 and (k % 2 == 1 or k == j - 1)
                            yield ('L', r, j, k == 0, k == j - 1, needs + ([('pop',)] if pop else []))
            if position == pivot_at:
                yield from pivot_terms(row)
            if position == last_at:
                terms = max(row, 1)
                for k in range(terms):
                    needs = []
                    if k == 0:
                        needs.append(('r', row + 1, row))
                    if row > 0:
                        needs += [('store', row + 1, k), ('store', row, k)]
                    if k == terms - 1:
                        needs.append(('rs', row))
                    yield ('L', row + 1, row, k == 0, k == terms - 1, needs)
            if position == next_at:
                yield from pivot_terms(row + 1, frees=row + 2)


def pivot_terms(row, frees=None):
    cycles = max((row + 1) // 2, 1)
    for n in range(cycles):
        k = 2 * n
        needs = []
        if n == 0:
            needs.append(('r', row, row))
        if row > 0:
            needs.append(('store', row, min(k + 1, row - 1)))
        if frees is not None and n == cycles - 1:
            needs.append(('frees', frees))
        yield ('D', row, row, n == 0, n == cycles - 1, needs)


def invert_terms():
    for i in range(1, ROWS):
        for m in range((i + 1) // 2):
            j0, j1 = 2 * m, 2 * m + 1
            loaded = ('loaded', i)
            if j1 >= i:
                yield ('W', i, j0, True, True, [loaded, ('rs', j0), ('rs', i)])
                continue
            yield ('W', i, j0, True, False, [loaded, ('rs', j0)])
            for k in range(j1, i):
                for h in range(2):
                    last = k == i - 1
                    needs = [loaded]
                    if h == 1 and k == j1:
                        needs.append(('rs', j1))
                    else:
                        needs.append(('operand',))
                    if last:
                        needs.append(('rs', i))
                    if h == 1:
                        needs.append(('pop',))
                    yield ('W', i, j0 + h, h == 1 and k == j1, last, needs)


def form_terms():
    for i in range(ROWS):
        cycles = (ROWS - i + 1) // 2
        for n in range(cycles):
            needs = [('column0',)] if i == 0 else []
            if n == 0:
                needs.append(('captured',))
            if n == cycles - 1:
                needs.append(('credit',))
            yield ('RI', i, i, n == 0, n == cycles - 1, needs)
        for m in range((i + 1) // 2, 8):
            single = i % 2 == 0 and m == i // 2
            for k in range(2 * m, ROWS):
                for h in range(2):
                    if k == 2 * m and h == 1:
                        continue
                    if single and h == 0:
                        continue
                    uses_rs = (h == 0 and k == 2 * m) or (h == 1 and k == 2 * m + 1)
                    needs = [] if uses_rs else [('operand',)]
                    if k == ROWS - 1:
                        needs.append(('credit',))
                    if h == 1:
                        needs.append(('pop',))
                    if m == (i + 1) // 2 and h == 1 - i % 2:
                        needs.append(('capture',))
                    yield ('RI', i, 2 * m + h, uses_rs, k == ROWS - 1, needs)


# ------------------------------------------------------------------
# Fetch order
# ------------------------------------------------------------------

def factor_reads():
    for p in range(1, 8):
        for j in range(1, 2 * p):
            for m in range((j + 1) // 2):
                yield ('word', 'factor', j, m)


def invert_reads():
    yield from load_reads(1)
    for i in range(1, ROWS):
        for m in range(8):
            if 2 * m + 1 >= i:
                break
            for k in range(2 * m + 1, i):
                yield ('word', 'invert', k, m)
        if i < ROWS - 1:
            yield from load_reads(i + 1)


def load_reads(row):
    for m in range((row + 1) // 2):
        yield ('load', row, m)


def form_reads():
    for i in range(ROWS):
        for m in range((i + 1) // 2, 8):
            for k in range(2 * m + 1, ROWS):
                yield ('word', 'form', k, m)


# ------------------------------------------------------------------
# Cycle simulation of one subband
# ------------------------------------------------------------------

class Tile:

    def __init__(self):
        self.phases = [list(factor_terms()), list(invert_terms()), list(form_terms())]
        self.walks = [list(factor_reads()), list(invert_reads()), list(form_reads())]
        self.events = {}
        self.loaded_entries = 0
        self.free_rows = 0
        self.rows_written = 0
        self.w_written = 0
        self.column0 = 0
        self.operands = 0
        self.inflight = 0
        self.inverse = 0
        self.results = 0
        self.capture_cycle = -1
        self.store_ready = {}
        self.rs_ready = {}
        self.row_words = {}
        self.write_queue = []
        self.issue_phase = 0
        self.issue_index = 0
        self.read_phase = 0
        self.read_index = 0
        self.issued = [0, 0, 0]
        self.stalls = [0, 0, 0]
        self.port_phase = 0
        self.port_index = 0

    def later(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def entry_loaded(self, row, column):
        return self.loaded_entries > row * (row + 1) // 2 + column

    def ready(self, term, now):
        for need in term[5]:
            tag = need[0]
            if tag == 'r' and not self.entry_loaded(need[1], need[2]):
                return False
            if tag == 'store' and self.store_ready.get((need[1], need[2]), 1 << 30) > now:
                return False
            if tag == 'rs' and self.rs_ready.get(need[1], 1 << 30) > now:
                return False
            if tag == 'operand' and self.operands == 0:
                return False
            if tag == 'loaded' and self.row_words.get(need[1], -1) != (need[1] + 1) // 2:
                return False
            if tag == 'column0' and self.column0 < ROWS - 1:
                return False
            if tag == 'credit' and self.inverse + 2 * self.results + 2 > INVERSE_DEPTH:
                return False
            if tag == 'captured' and self.capture_cycle == now - 1:
                return False
        return True

    def issue_row(self):
        terms = self.phases[self.port_phase]
        return terms[self.port_index][1]

    def step_loader(self, now):
        row = 0
        while row < ROWS and self.loaded_entries >= (row + 1) * (row + 2) // 2:
            row += 1
        if row < ROWS and row < self.free_rows + 4:
            self.loaded_entries += 1

    def step_issue(self, now):
        if self.issue_phase == 3:
            return
        terms = self.phases[self.issue_phase]
        term = terms[self.issue_index]
        if not self.ready(term, now):
            self.stalls[self.issue_phase] += 1
            return
        kind, row, column, first, last, needs = term
        self.issued[self.issue_phase] += 1
        if ('pop',) in needs:
            self.later(now + 1, self.pop_operand)
        if ('capture',) in needs:
            self.capture_cycle = now
        for need in needs:
            if need[0] == 'frees':
                self.later(now + 1, lambda rows=need[1]: setattr(self, 'free_rows', rows))
        if last and kind == 'L':
            self.store_ready[(row, column)] = now + RESULT_LATENCY
            if column % 2 == 1 or column == row - 1:
                done = row if column == row - 1 else None
                self.later(now + RESULT_PUSH + 1, lambda r=done: self.write_queue.append(('L', r)))
        if last and kind == 'D':
            self.rs_ready[row] = now + PIVOT_LATENCY
        if last and kind == 'W':
            if column == 0:
                self.later(now + RESULT_PUSH + 1, self.count_column0)
            if column % 2 == 1 or column == row - 1:
                self.later(now + RESULT_PUSH + 1, lambda: self.write_queue.append(('W', None)))
        if last and kind == 'RI':
            self.results += 1
            if row % 2 == 0:
                pushes = column % 2
            else:
                pushes = 1 if column == row else 1 + column % 2
            self.later(now + INVERSE_PUSH + 1, lambda n=pushes: self.push_inverse(n))
        self.issue_index += 1
        if self.issue_index == len(terms):
            self.issue_phase += 1
            self.issue_index = 0

    def pop_operand(self):
        self.operands -= 1

    def count_column0(self):
        self.column0 += 1

    def push_inverse(self, pushes):
        self.results -= 1
        self.inverse += pushes

    def arrive(self):
        self.inflight -= 1
        self.operands += 1

    def count_words(self, row):
        self.row_words[row] += 1

    def step_port(self, now):
        if self.write_queue:
            kind, done = self.write_queue.pop(0)
            if kind == 'L' and done is not None:
                self.later(now + 1, lambda r=done: setattr(self, 'rows_written', r + 1))
            if kind == 'W':
                self.later(now + 1, lambda: setattr(self, 'w_written', self.w_written + 1))
            return
        if self.read_phase == 3:
            return
        walk = self.walks[self.read_phase]
        read = walk[self.read_index]
        if read[0] == 'load':
            row = read[1]
            granted = self.port_phase == 1 and self.issue_row() >= row - 1 and self.rows_written > row
            if granted:
                if read[2] == 0:
                    self.row_words[row] = 0
                self.later(now + READ_LATENCY, lambda r=row: self.count_words(r))
        else:
            _, walk_name, k, m = read
            credit = self.operands + self.inflight < OPERAND_DEPTH
            if walk_name == 'factor':
                allowed = self.port_phase == 0 and self.rows_written > k
            elif walk_name == 'invert':
                allowed = self.port_phase == 1 and self.w_written > word_address(k, m)
            else:
                allowed = self.port_phase in (1, 2) and self.w_written > word_address(k, m)
            granted = credit and allowed
            if granted:
                self.inflight += 1
                self.later(now + READ_LATENCY, self.arrive)
        if granted:
            self.read_index += 1
            if self.read_index == len(walk):
                self.read_phase += 1
                self.read_index = 0

    def run(self):
        # Cycle 0 is the cycle in which the subband starts, and the count ends
        # with the cycle of the last INVERSE write. The INVERSE port is taken
        # to accept a write in every cycle.
        now = 1
        last_write = 0
        while self.issue_phase < 3 or self.results or self.inverse:
            for action in self.events.pop(now, []):
                action()
            self.port_phase = self.issue_phase
            self.port_index = self.issue_index
            self.step_issue(now)
            self.step_port(now)
            self.step_loader(now)
            if self.inverse:
                self.inverse -= 1
                last_write = now
            now += 1
        return last_write


def main():
    tile = Tile()
    cycles = tile.run()
    for name, count, stall in zip(('factorization', 'inversion', 'formation'), tile.issued, tile.stalls):
        print('%-14s %5d issue cycles %4d stall cycles' % (name, count, stall))
    print('tile cycles of a subband %d, of a pass %d' % (cycles, 2 * cycles))


if __name__ == '__main__':
    main()
