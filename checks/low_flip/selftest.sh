#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=build/low_flip/selftest
tests=(idle reset_both)
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# planted flop, constant 0 from reset whatever the synchronizer does
python3 - "$out/rtl/corr_event_sync.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
planted = '''
  logic planted;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      planted <= 1'b0;
    end else begin
      planted <= planted & synced;
    end
  end

endmodule'''
if text.count('endmodule') != 1:
    sys.exit(f'{path}: expected one module')
open(path, 'w').write(text.replace('endmodule', planted.lstrip('\n')))
PYTHON

RTL_DIR=$out/rtl checks/activity/bench.sh build "$out/bench" || exit 1
for test in "${tests[@]}"; do
  checks/activity/bench.sh run "$out/bench" "$test" "$out/traces/$test.saif" +window=reset || exit 1
done
python3 checks/activity/rtl.py "$out/rtl.json" --rtl-dir "$out/rtl" || exit 1
python3 checks/low_flip.py --rtl "$out/rtl.json" --traces "$out/traces" --tests "${tests[@]}" \
  --out "$out" --only corr_event_sync > "$out/low_flip.log" 2>&1 || { cat "$out/low_flip.log"; exit 1; }

planted=$(grep '\.planted ' "$out/report.txt")
echo "$planted"
found=$(echo "$planted" | grep -c 'proved constant')
instances=$(grep -c 'corr_event_sync u_' rtl/corr_top.sv)
if [ "$found" -eq 0 ] || [ "$found" -ne "$instances" ]; then
  echo "low-flip self-test FAIL: the planted flop is proved constant in $found of $instances instances"
  exit 1
fi
echo "low-flip self-test PASS: the planted flop never toggles and is proved constant in all $instances instances"
