#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

out=${1:-build/low_flip/selftest}
tests=(idle reset_both)
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"

# planted flops, one constant 0 from reset whatever the synchronizer does, and a
# counter whose top bit only a run of more than 2^19 cycles reaches
python3 - "$out/rtl/corr_event_sync.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
planted = '''
  logic        planted;
  logic [19:0] planted_count;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      planted       <= 1'b0;
      planted_count <= '0;
    end else begin
      planted       <= planted & synced;
      planted_count <= planted_count + 20'd1;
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
echo "corr_event_sync  count  1048676" > "$out/runs.txt"
python3 checks/low_flip.py --rtl "$out/rtl.json" --traces "$out/traces" --tests "${tests[@]}" \
  --out "$out" --only corr_event_sync --runs "$out/runs.txt" --limit 30 > "$out/low_flip.log" 2>&1 \
  || { cat "$out/low_flip.log"; exit 1; }

planted=$(grep -e '\.planted ' -e '\.planted_count\[19\] ' "$out/report.txt")
echo "$planted"
instances=$(grep -c 'corr_event_sync u_' rtl/corr_top.sv)
constant=$(grep -c '\.planted .*proved constant' "$out/report.txt")
counted=$(grep -c '\.planted_count\[19\] .*not constant (run count' "$out/report.txt")
wrong=$(grep -c '\.planted_count\[[0-9]*\] .*proved constant' "$out/report.txt")
if [ "$instances" -eq 0 ] || [ "$constant" -ne "$instances" ] || [ "$counted" -ne "$instances" ] \
    || [ "$wrong" -ne 0 ]; then
  echo "low-flip self-test FAIL: of $instances instances, $constant prove the planted flop constant and $counted" \
    "reach the counter's top bit in a run, and $wrong counter bits are proved constant"
  exit 1
fi
echo "low-flip self-test PASS: in all $instances instances the planted flop is proved constant and the counter's" \
  "top bit is reached in a run"
