#!/bin/bash
# arguments: RTL folder, output folder; SIMULATE comes from the Makefile and reads the folder's files.f
set -o pipefail
rtl=$1
folder=$2
rm -rf "$folder"
mkdir -p "$folder"

# design files from the RTL folder
python3 - "$rtl" > "$folder/files.f" <<'PYTHON' || { echo "FAIL reset: no file list"; exit 1; }
import glob
import json
import sys
rtl = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    print(rtl + name[len("rtl"):] if name.startswith("rtl/") else name)
for name in sorted(glob.glob(rtl + "/macros/*.v")):
    print(name)
print("tests/cells/asap7_seq.v")
print("tests/reset/reset_bench.sv")
PYTHON

start=$SECONDS
$SIMULATE 2>&1 | tee "$folder/reset.log"
status=$?
echo "simulated in $((SECONDS - start)) s"
grep -q '^PASS reset' "$folder/reset.log" || status=1
exit $status
