"""A copy of a patch with one input of its first new gate on the wrong net, for the proof's fault case."""

import json
import sys


def main():
    source, target = sys.argv[1:]
    with open(source) as handle:
        patch = json.load(handle)

    for spare in patch["spares_used"]:
        inputs = [item for item in patch["connect"] if item["inst"] == spare and item["net"] not in patch["new_nets"]]
        nets = {item["net"] for item in inputs}
        if len(nets) > 1:
            inputs[0]["net"] = inputs[-1]["net"]
            print("%s/%s moved onto %s" % (spare, inputs[0]["pin"], inputs[-1]["net"]))
            break
    else:
        sys.exit("no new gate with two input nets to move")

    with open(target, "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
