#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

CORNERS = ["slow", "fast", "typical"]
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamped(hash_file, path):
    with open(hash_file) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1] == path:
                return fields[0]
    sys.exit(f"handoff_manifest: {hash_file} does not list {path}")


def views(flow, level):
    final = f"{flow}/{level}"
    made = {
        f"{level}.gds": f"copy of {final}/6_final.gds",
        f"{level}.v": f"copy of {final}/6_final.v",
    }
    if level == "vpu_lane":
        made[f"{level}.lef"] = f"copy of {final}/vpu_lane.lef (make views)"
        made.update({f"{level}_{c}.lib": f"copy of {final}/vpu_lane_{c}.lib (make views)" for c in CORNERS})
    else:
        made[f"{level}.lef"] = "write_abstract_lef on 6_final.odb"
        made.update({f"{level}_{c}.lib": f"write_timing_model on 6_final.odb, {c} corner, {level}_{c}.spef"
                     for c in CORNERS})
    made.update({f"{level}_{c}.spef": f"extract_parasitics on 6_final.odb, {c} corner" for c in CORNERS})
    made.update({f"{level}_{m}.sdc": f"constraints/{level}_{m}.sdc read on 6_final.odb and written back"
                 for m in MODES})
    return made


def main():
    flow, handoff = sys.argv[1], sys.argv[2]
    lane, top = f"{flow}/vpu_lane", f"{flow}/vpu_top"

    # CONSISTENCY
    # The lane's views must come from its final database, the top must have been linked with
    # this very abstract (the one abstract from placement to hand-off) and finished with this
    # lane's GDS. The top's tree, repairs and sign-off were timed against these routed views
    # (make views from the lane's 6_final.odb, LANE_VIEW_STAGE), its placement against the
    # placed lane's: the manifest says so.
    lane_db = sha256(f"{lane}/6_final.odb")
    if stamped(f"{lane}/views.hash", f"{lane}/6_final.odb") != lane_db:
        sys.exit("handoff_manifest: the lane's views were not written from its 6_final.odb")
    if stamped(f"{top}/link.hash", f"{lane}/early/vpu_lane.lef") != sha256(f"{handoff}/vpu_lane/vpu_lane.lef"):
        sys.exit("handoff_manifest: the top was linked with another lane abstract")
    if stamped(f"{top}/finish.hash", f"{lane}/6_final.gds") != sha256(f"{handoff}/vpu_lane/vpu_lane.gds"):
        sys.exit("handoff_manifest: the top's GDS holds another lane GDS")

    # VIEWS
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.strip()
    lines = [f"# Hand-off views of commit {commit or 'unknown'}"
             + (", work tree with uncommitted changes" if changed else ""),
             "# The top was placed against the placed lane's timing views, and clocked, repaired,",
             "# routed and signed off against the routed lane's views below.",
             "# view  source database sha256  made from"]
    for level in ("vpu_lane", "vpu_top"):
        database = f"{flow}/{level}/6_final.odb"
        digest = lane_db if level == "vpu_lane" else sha256(database)
        lines.append(f"# {level} from {database}")
        for view, source in views(flow, level).items():
            path = f"{handoff}/{level}/{view}"
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"handoff_manifest: missing or empty view {path}")
            lines.append(f"{level}/{view}  {digest}  {source}")
    with open(f"{handoff}/manifest.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(1 for line in lines if not line.startswith("#"))
    print(f"handoff_manifest: {count} views listed in {handoff}/manifest.txt")


if __name__ == "__main__":
    main()
