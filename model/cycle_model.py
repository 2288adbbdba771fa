import argparse
import collections
import csv
import dataclasses
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ldpc_model as model

WB_LATENCY = 10
BUDGET = 4300
LANE_OPTIONS = (16, 24, 32)
CAUSES = ("issue", "hazard", "bubble", "drop")


@dataclasses.dataclass
class CycleCount:
    bg: int
    zc: int
    lanes: int
    lanes_used: int
    words: int
    issue: int
    hazard: int
    bubble: int
    drop: int
    fill: int

    @property
    def iteration(self):
        return self.issue + self.hazard + self.bubble + self.drop

    @property
    def budget(self):
        if self.bg == 1 and self.zc == 384:
            return BUDGET * 32 // self.lanes
        return None


def simulate(bg, zc, lanes=model.LANES, iterations=3, count_iteration=2):
    lanes_used, words = model.lane_split(zc, lanes)
    table = model.lifted_rows(bg, zc)
    ncols = model.GRAPHS[bg][2] + len(table)

    # Fewer lanes give deeper banks, since the posterior store keeps its size.
    depth = model.BANK_DEPTH * model.LANES // lanes
    bank = [entry[0] for entry in model.bank_map(table, ncols, words, depth)]

    cycle = 0
    last_issue = 0
    pending = {}
    writes = {}
    previous_degree = None
    counts = []
    for _ in range(iterations):
        tally = collections.Counter()
        for row in table:
            degree = len(row)

            # degree drop
            if previous_degree is not None and previous_degree > degree:
                tally["drop"] += previous_degree - degree
                cycle += previous_degree - degree
            previous_degree = degree

            for group in range(words):
                remaining = list(row)
                issued = []

                # issue one circulant a cycle
                while remaining:
                    choice = None
                    blocked = False
                    for column, shift in remaining:
                        if bank[column] == writes.get(cycle):
                            continue
                        if pending.get((column, (group + shift) % words), -1) >= cycle:
                            blocked = True
                            continue
                        choice = (column, shift)
                        break
                    if choice is None:
                        tally["hazard" if blocked else "bubble"] += 1
                    else:
                        tally["issue"] += 1
                        issued.append(choice)
                        remaining.remove(choice)
                        last_issue = cycle
                    cycle += 1

                # write-backs of the row group
                for position, (column, shift) in enumerate(issued):
                    landing = last_issue + WB_LATENCY + position
                    if landing in writes:
                        raise RuntimeError(f"two write-backs in cycle {landing}")
                    writes[landing] = bank[column]
                    pending[(column, (group + shift) % words)] = landing
        counts.append(tally)

    tally = counts[count_iteration - 1]
    fill = max(writes) - last_issue
    return CycleCount(bg, zc, lanes, lanes_used, words, *(tally[cause] for cause in CAUSES), fill)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", type=pathlib.Path)
    args = parser.parse_args()

    results = [simulate(bg, zc, lanes) for lanes in LANE_OPTIONS for bg in (1, 2) for zc in model.LIFTING_SIZES]

    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with args.csv.open("w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(("lanes", "bg", "zc", "P", "W", *CAUSES, "iteration", "fill", "budget"))
            for result in results:
                writer.writerow((result.lanes, result.bg, result.zc, result.lanes_used, result.words,
                                 result.issue, result.hazard, result.bubble, result.drop,
                                 result.iteration, result.fill, result.budget or ""))

    print(f"{'lanes':>5} {'bg':>2} {'zc':>4} {'W':>3} {'issue':>6} {'hazard':>6} {'bubble':>6} "
          f"{'drop':>5} {'iter':>6} {'fill':>4} {'budget':>6}")
    failed = False
    for result in results:
        if result.zc != 384:
            continue
        print(f"{result.lanes:>5} {result.bg:>2} {result.zc:>4} {result.words:>3} {result.issue:>6} "
              f"{result.hazard:>6} {result.bubble:>6} {result.drop:>5} {result.iteration:>6} "
              f"{result.fill:>4} {result.budget or '':>6}")
        if result.budget and result.iteration + result.fill > result.budget:
            failed = True

    for lanes in LANE_OPTIONS:
        for bg in (1, 2):
            group = [r for r in results if r.lanes == lanes and r.bg == bg]
            worst = max(group, key=lambda r: r.iteration / r.issue)
            print(f"worst lanes {lanes} bg {bg}: zc {worst.zc}, {worst.iteration} cycles for "
                  f"{worst.issue} issues ({worst.iteration / worst.issue:.3f})")

    if failed:
        print("BG1 at Zc 384 is over budget")
        sys.exit(1)


if __name__ == "__main__":
    main()
