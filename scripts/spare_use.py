"""Use of the spare cells"""

import collections
import re

PREFIX = "spare_"
CLUSTER = re.compile(r"^(spare_[a-z]+_\d+)_")
TIE_LOW = "TIELO"


def cluster_of(name):
    match = CLUSTER.match(name)
    return match.group(1) if match else None


# Find the spares that are still unused. A spare is unused while every signal input lies on its
# cluster's tie net and every output drives nothing. The tie net is the output net of the cluster's
# TIELO cell, and it must feed inputs of the cluster's own spares and nothing else.
# masters maps each instance to its cell, members maps each net to its (instance, pin) pairs, with
# "PIN" for a port, and pins(cell) gives each signal pin of a cell as "input" or "output".
def unused_spares(masters, members, pins):
    connected = collections.defaultdict(dict)
    for net, owners in members.items():
        for owner, pin in owners:
            if owner in masters:
                connected[owner][pin] = net

    clusters = collections.defaultdict(list)
    for name in masters:
        cluster = cluster_of(name)
        if cluster:
            clusters[cluster].append(name)

    unused = set()
    for cluster, names in clusters.items():
        # Find the tie net and hold it to the cluster's inputs
        tie = None
        for name in names:
            if masters[name].startswith(TIE_LOW):
                for pin, direction in pins(masters[name]).items():
                    if direction == "output" and connected[name].get(pin):
                        tie = connected[name][pin]
        if tie is not None:
            for owner, pin in members.get(tie, []):
                if owner not in masters or cluster_of(owner) != cluster:
                    tie = None
                    break
                if pins(masters[owner]).get(pin) != "input" and not masters[owner].startswith(TIE_LOW):
                    tie = None
                    break

        # Keep the spares whose inputs are all tied and whose outputs are open
        for name in names:
            held = True
            for pin, direction in pins(masters[name]).items():
                net = connected[name].get(pin)
                if direction == "input":
                    held = held and tie is not None and net == tie
                elif net is not None and net != tie:
                    held = held and len(members.get(net, [])) <= 1
            if held:
                unused.add(name)
    return unused
