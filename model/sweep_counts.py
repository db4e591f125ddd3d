#!/usr/bin/env python3
import argparse

from pcc_model import SYMBOL_US, Geometry, sweep_cycles, sweep_times


def latencies(lanes, geometry, tail, start_delay):
    """Latency in symbol periods for a preamble at a frame start, and the worst over arrival time.

    The worst case assumes that a pair decides only when both its frames lie wholly in the preamble,
    so a preamble arriving just after the first frame of a pair has begun waits for the next sweep.
    """
    times = sweep_times(lanes, geometry, 8, tail, start_delay)
    frame_us = geometry.frame_us
    aligned = times[0].result_us / SYMBOL_US
    worst = max(later.result_us - earlier.first_frame * frame_us for earlier, later in zip(times, times[1:]))
    return aligned, worst / SYMBOL_US


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tail", type=int, default=0, help="T_TAIL in clk_core cycles")
    parser.add_argument("--start-delay", type=int, default=0, help="clk_core cycles from a frame end to the first read")
    parser.add_argument("--fold", type=int, default=1, help="FOLD_SYMBOLS")
    args = parser.parse_args()

    print(f"T_TAIL {args.tail} cycles, start delay {args.start_delay} cycles, FOLD_SYMBOLS {args.fold}")
    print(f"{'LANES':>5} {'N_CORR':>6} {'mode':>6} {'passes':>7} {'scaled':>7} {'sweep us':>9} "
          f"{'latency':>8} {'worst':>6}")
    for lanes in (3, 4, 5):
        for full in (True, False):
            g = Geometry(full, args.fold)
            cycles = sweep_cycles(lanes, full)
            sweep_us = (cycles + args.tail) * g.core_period_ns / 1e3
            aligned, worst = latencies(lanes, g, args.tail, args.start_delay)
            print(f"{lanes:>5} {32 * lanes:>6} {'full' if full else 'listen':>6} {cycles:>7} "
                  f"{cycles * lanes // 4:>7} {sweep_us:>9.2f} {aligned:>8.1f} {worst:>6.1f}")
    print(f"latency and worst in symbol periods of {SYMBOL_US:.4f} us")


if __name__ == "__main__":
    main()
