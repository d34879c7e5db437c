#!/usr/bin/env python3
"""Stress log analysis: event stream per channel against the copies sent."""

import collections
import re
import sys

FIELD = re.compile(r"(\w+)=\s*(\S+)")
KINDS = ("RXDROP", "OFFER", "CAPTURE", "HDR", "END", "COMMIT", "RELEASE", "GAPDEC", "COPY", "LOG", "GAPSTAMP")


def number(text):
    try:
        return int(text)
    except ValueError:
        return text


def parse(path):
    records = collections.defaultdict(list)
    counters = []
    with open(path) as log:
        for line in log:
            word = line.split(" ", 1)[0]
            if word in KINDS:
                records[word].append({key: number(value) for key, value in FIELD.findall(line)})
            elif line.startswith(("counters:", "stress:", "BENCH")):
                counters.append(line.rstrip())
    return records, counters


def analyse(path, show):
    records, counters = parse(path)
    print(f"== {path}")
    if not records["COPY"] or not records["LOG"]:
        print("  no copies or events in the log")
        return 1
    for line in counters:
        if not line.startswith("BENCH FAIL: channel"):
            print("  " + line)

    # Copies, decisions and ends by channel and number
    copies = collections.defaultdict(list)
    for item in records["COPY"]:
        copies[(item["ch"], item["seq"])].append(item)
    decisions = collections.defaultdict(list)
    for item in records["HDR"]:
        decisions[(item["ch"], item["seq"])].append(item)
    ends = collections.defaultdict(list)
    for item in records["END"]:
        ends[(item["ch"], item["seq"])].append(item)
    offers = collections.defaultdict(list)
    for item in records["OFFER"]:
        offers[(item["ch"], item["seq"], item["lane"])].append(item["cyc"])
    captures = collections.defaultdict(list)
    for item in records["CAPTURE"]:
        captures[(item["ch"], item["seq"], item["lane"])].append(item["cyc"])

    # Pair each commit with the cut-through decided before it on its lane
    last_cut = {}
    commit_of = {}
    timeline = sorted([("HDR", item) for item in records["HDR"]] + [("COMMIT", item) for item in records["COMMIT"]],
                      key=lambda entry: (entry[1]["cyc"], entry[0] == "HDR"))
    for kind, item in timeline:
        if kind == "HDR" and item["what"] == "cut":
            last_cut[item["lane"]] = item
        elif kind == "COMMIT":
            cut = last_cut.pop(item["lane"], None)
            if cut is not None:
                commit_of[(cut["ch"], cut["seq"], cut["lane"], cut["cyc"])] = item

    gap_decisions = collections.defaultdict(list)
    for item in records["GAPDEC"]:
        gap_decisions[(item["ch"], item["first"])].append(item)

    drops = collections.defaultdict(list)
    for item in records["RXDROP"]:
        drops[item["lane"]].append(item)

    def fate(channel, seq, lane, gap_cycle):
        """What the sequencer did with one copy, and whether before the gap decision."""
        result = []
        frame = [c for c in copies.get((channel, seq), []) if c["lane"] == lane]
        for decision in decisions.get((channel, seq), []):
            if decision["lane"] != lane:
                continue
            when = "before" if decision["cyc"] < gap_cycle else "after"
            what = decision["what"]
            if what == "cut":
                commit = commit_of.get((channel, seq, lane, decision["cyc"]))
                if commit is None:
                    what = "cut_no_commit"
                else:
                    what = "cut_good" if commit["good"] else "cut_bad"
            elif what == "park":
                end = [e for e in ends.get((channel, seq), []) if e["lane"] == lane and e["cyc"] > decision["cyc"]]
                if end:
                    what = "park_" + end[0]["what"]
                    if decision["cyc"] < gap_cycle < end[0]["cyc"]:
                        what += "_inflight_at_gap"
                else:
                    what = "park_no_end"
            if what == "dup" and when == "after" and frame and frame[0]["first"] < gap_cycle:
                offered = [c for c in offers.get((channel, seq, lane), []) if c <= decision["cyc"]]
                taken = [c for c in captures.get((channel, seq, lane), []) if c <= decision["cyc"]]
                if taken and taken[-1] < gap_cycle:
                    where = "held_at_top"
                elif offered and offered[-1] < gap_cycle:
                    where = "offered_by_lane"
                elif frame[0]["last"] < gap_cycle:
                    where = "held_in_lane"
                else:
                    where = "still_on_pins"
                what = f"dup_{where}"
                for drop in drops.get(lane, []):
                    if frame[0]["first"] - 2 <= drop["cyc"] <= frame[0]["last"] + 8:
                        what += "_lane_" + drop["kind"]
                        break
            result.append(f"{what}({when})")
        if not result:
            lost = "no_header"
            if frame:
                for drop in drops.get(lane, []):
                    if frame[0]["first"] - 2 <= drop["cyc"] <= frame[0]["last"] + 8:
                        lost = "lane_" + drop["kind"]
                        break
            result.append(lost)
        return result

    anomalies = []
    categories = collections.Counter()
    examples = {}
    gap_count = 0
    for channel in sorted({item["ch"] for item in records["LOG"]}):
        events = [item for item in records["LOG"] if item["ch"] == channel]
        good = collections.Counter()
        gapped = {}
        expected = None
        for event in events:
            if expected is not None and event["seq"] != expected:
                anomalies.append(f"channel {channel}: event kind {event['kind']} for {event['seq']} at cycle "
                                 f"{event['start']}, next expected {expected}")
            if event["kind"] == 2:
                gap_count += 1
                for seq in range(event["seq"], event["seq"] + min(event["count"], 4096)):
                    if seq in gapped or good[seq]:
                        anomalies.append(f"channel {channel}: {seq} in a gap at {event['start']} and reported before")
                    gapped[seq] = event
                expected = event["seq"] + event["count"]
            elif not event["bad"]:
                if good[event["seq"]] or event["seq"] in gapped:
                    anomalies.append(f"channel {channel}: {event['seq']} delivered at {event['start']} and reported "
                                     f"before")
                good[event["seq"]] += 1
                expected = event["seq"] + 1
            else:
                expected = event["seq"]

        # Why each number in a gap with a good copy was not delivered
        for seq, event in sorted(gapped.items()):
            sent = [c for c in copies.get((channel, seq), []) if c["good"] and c["eligible"]]
            if not sent:
                continue
            issued = [d for d in gap_decisions.get((channel, event["seq"]), [])]
            gap_cycle = issued[0]["cyc"] if issued else event["start"]
            gap_kind = issued[0]["kind"] if issued else "unknown"
            started = [c for c in sent if c["first"] < gap_cycle]
            fates = []
            for item in sent:
                lane_fate = fate(channel, seq, item["lane"], gap_cycle)
                timing = "started_before_gap" if item["first"] < gap_cycle else "started_after_gap"
                fates.append(f"lane{item['lane']}:{timing}:" + "+".join(lane_fate))
            key = gap_kind + " | " + " ; ".join(sorted(f.split(":", 1)[1] for f in fates))
            if not started:
                key = gap_kind + " | every copy started after the gap decision"
            categories[key] += 1
            if key not in examples:
                waits = []
                for item in sent:
                    offered = offers.get((channel, seq, item["lane"]), [])
                    taken = captures.get((channel, seq, item["lane"]), [])
                    waits.append(f"lane {item['lane']}: in {item['first']}..{item['last']} offered {offered} "
                                 f"captured {taken} {fate(channel, seq, item['lane'], gap_cycle)}")
                examples[key] = (f"channel {channel} seq {seq}: {gap_kind} gap {event['seq']}+{event['count']} "
                                 f"decided at {gap_cycle}, on the output {event['start']}; " + "; ".join(waits))

        # Numbers skipped without a gap or a delivery
        if events:
            first = events[0]["seq"]
            for seq in range(first, expected if expected is not None else first):
                if not good[seq] and seq not in gapped:
                    anomalies.append(f"channel {channel}: {seq} skipped without a gap")

    # Numbers delivered good although one copy was refused a park
    delivered = collections.Counter()
    for item in records["LOG"]:
        if item["kind"] != 2 and not item["bad"]:
            refused = [d for d in decisions.get((item["ch"], item["seq"]), []) if d["what"] == "noroom"]
            if refused:
                delivered["cut" if item["kind"] == 0 else "released"] += 1
    print(f"  delivered good with another copy refused: {dict(delivered)}")
    print(f"  gap events {gap_count}, numbers in gaps with a good copy: {sum(categories.values())}")
    for key, count in categories.most_common():
        print(f"  {count:5d}  {key}")
        if show:
            print(f"         e.g. {examples[key]}")
    print(f"  anomalies: {len(anomalies)}")
    for text in anomalies[:40]:
        print("    " + text)
    return len(anomalies)


def main():
    show = "--examples" in sys.argv
    paths = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    total = 0
    for path in paths:
        total += analyse(path, show)
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
