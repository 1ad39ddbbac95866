#!/usr/bin/env bash
# The scan port check must fail on constraints that time every chain in
# group c / 4, on a chain description that disagrees with the constraints,
# and on a missing file.
set -u
cd "$(dirname "$0")/.."

folder=${BUILD_DIR:-build/scan_ports_selftest}
rm -rf "$folder"
mkdir -p "$folder/group_of_chain"
failures=0

expect_fail() {
    local name=$1 pattern=$2
    shift 2
    "$@" > "$folder/$name.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -q -- "$pattern" "$folder/$name.log"; then
        echo "pass $name: failed as wanted"
    else
        echo "FAIL $name: exit $code, '$pattern' not found"
        tail -5 "$folder/$name.log"
        failures=$((failures + 1))
    fi
}

# CHAIN c IN GROUP c / 4
cp constraints/fwt_shift.sdc constraints/fwt_capture.sdc "$folder/group_of_chain/"
python3 - constraints/fwt_scan.sdc "$folder/group_of_chain/fwt_scan.sdc" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
table = re.search(r"set chain_ends \{\n(.*?)\n\}", text, re.S)
if not table:
    sys.exit("no chain_ends table")
rows = "\n".join(f"    {chain} {{{chain // 4} {chain // 4}}}" for chain in range(16))
open(sys.argv[2], "w").write(text[: table.start(1)] + rows + text[table.end(1):])
EOF
expect_fail group_of_chain 'scan_in\[4\] -max against scan_clk1' \
    make -s check-scan-ports SCAN_PORTS_CONSTRAINTS="$folder/group_of_chain" SCAN_PORTS="$folder/group_of_chain/out"

# CHAIN DESCRIPTION CHANGED
python3 - doc/scan_chains.json "$folder/chains.json" <<'EOF'
import json
import sys

chains = json.load(open(sys.argv[1]))
chain = chains["chains"][5]
chain["groups"][-1] = 2
json.dump(chains, open(sys.argv[2], "w"))
EOF
expect_fail chain_changed 'scan_out\[5\] -max against scan_clk1' \
    make -s check-scan-ports SCAN_PORTS_CHAINS="$folder/chains.json" SCAN_PORTS="$folder/chain_changed"

# MISSING FILE
expect_fail missing_sdc 'No such file' \
    python3 scripts/check_scan_ports.py --chains doc/scan_chains.json --sdc "$folder/none.sdc"

if [ $failures -ne 0 ]; then
    echo "scan ports self-test: FAIL ($failures cases)"
    exit 1
fi
echo "scan ports self-test: PASS, 3 cases"
