"""Matches the victim pointer moves that the probe prints (probe_pointer.patch on a copy of rtl/)
with the bench's response trace (+trace) of the same run, and lists each move of one bank made by
a request whose response has no victim flag (a miss answered RETRY or ERROR).

usage: python3 runs/035/pointer_moves.py LOG BANK

A move is matched with the trace line of the same node and line whose request was taken at most
eight cycles before the move (the log's time in ps over the 1,111 ps period). Exits 1 if any move
of the bank is unserved, 2 if the log holds no move or no trace line.
"""
import re
import sys

PERIOD_PS = 1111.0


def main():
    log, bank = sys.argv[1], int(sys.argv[2])
    moves, responses, first_fail = [], [], None
    with open(log) as text:
        for line in text:
            m = re.match(r"probe pointer: bank (\d) moved by opcode \d+ from (\d+) on line ([0-9a-f]+) at (\d+)", line)
            if m:
                moves.append((int(m[1]), int(m[2]), int(m[3], 16), int(m[4])))
                continue
            m = re.match(r"trace \d+: (\w+) from (\d+) on ([0-9a-f]+) taken (\d+): (\w+) node \d+ acks \d+ "
                         r"pending \d+ victim (\d)/", line)
            if m:
                responses.append(dict(op=m[1], node=int(m[2]), line=int(m[3], 16), taken=int(m[4]),
                                      result=m[5], victim=int(m[6])))
                continue
            if "BENCH FAIL" in line and first_fail is None:
                first_fail = line.strip()[:200]
    if not moves or not responses:
        print(f"pointer_moves: {log} holds {len(moves)} moves and {len(responses)} trace lines")
        sys.exit(2)
    print(f"run: {first_fail or 'no BENCH FAIL line'}")
    served = unserved = unmatched = 0
    for move_bank, node, line36, time_ps in moves:
        if move_bank != bank:
            continue
        cycle = time_ps / PERIOD_PS
        found = [r for r in responses
                 if r["node"] == node and r["line"] >> 4 == line36 and cycle - 8 <= r["taken"] <= cycle]
        if not found:
            unmatched += 1
            print(f"  move near cycle {cycle:.0f} by node {node} on line {line36:x}_: no response in the trace")
            continue
        r = max(found, key=lambda r: r["taken"])
        if r["victim"]:
            served += 1
        else:
            unserved += 1
            print(f"  move near cycle {cycle:.0f}: {r['op']} from {node} on {r['line']:010x} taken at edge "
                  f"{r['taken']}, answered {r['result']} without the victim flag")
    print(f"bank {bank}: {served} moves by responses with the victim flag, {unserved} by responses without it, "
          f"{unmatched} with no response in the trace")
    sys.exit(1 if unserved else 0)


main()
