# Throughput estimate from the per-span cost model

SLICES = 8
ROUND_TRIP = 20
LANE_DRAIN = 8


def span_cycles(record, round_trip=ROUND_TRIP):
    # A shallow span knows its successor at its reservation, so the successor's node
    # overlaps the span's own rays. Otherwise the lane waits a round trip after the pushes.
    if record.case == "shallow":
        return max(record.span.count + 1, round_trip)
    return record.span.count + round_trip


def batch_cycles(batch, round_trip=ROUND_TRIP):
    # The root fetch costs one round trip and the last span waits for none, so they cancel.
    return sum(span_cycles(record, round_trip) for record in batch.records) + LANE_DRAIN


def estimate(batches, batch_timeout=64, round_trip=ROUND_TRIP):
    """Replay loads on the shared ray port and traversals on eight slices."""
    free = [0] * SLICES
    port = 0
    closes = [None] * SLICES
    active = []
    for batch in batches:
        start = max(port, min(free))
        slice_number = min(index for index in range(SLICES) if free[index] <= start)
        load = batch.count + (0 if batch.count == 256 else batch_timeout)
        close = start + load
        cycles = batch_cycles(batch, round_trip)
        free[slice_number] = close + cycles
        port = start + batch.count
        if closes[slice_number] is None:
            closes[slice_number] = close
        active.append((close, close + cycles, batch.box_tests))

    # count box tests inside the measuring window, spread evenly over each traversal
    begin = max(value for value in closes if value is not None)
    finish = port
    tests = 0.0
    for first, last, count in active:
        overlap = min(last, finish) - max(first, begin)
        if overlap > 0:
            tests += count * overlap / (last - first)
    figure = 1000.0 * tests / (finish - begin) if finish > begin else 0.0

    traversal = [batch_cycles(batch, round_trip) for batch in batches]
    return {
        "window begin": begin,
        "window end": finish,
        "box tests in window": tests,
        "figure": figure,
        "mean traversal cycles": sum(traversal) / len(traversal),
        "lane efficiency": (sum(batch.box_tests for batch in batches) / sum(traversal)),
    }
