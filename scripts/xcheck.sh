#!/usr/bin/env bash
set -u

usage="usage: scripts/xcheck.sh [--netlist FILE [--no-q-delay] | --bad | --bad-bist]"
netlist=""
bad=0
bad_case=""
q_delay=1
while [ $# -gt 0 ]; do
  case $1 in
    --netlist)
      [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
      netlist=$(realpath -m "$2")
      shift 2
      ;;
    --bad)
      bad=1
      bad_case=dig_gate_without_reset
      shift
      ;;
    --bad-bist)
      bad=1
      bad_case=read_bit0_stuck_at_one
      shift
      ;;
    --no-q-delay)
      q_delay=0
      shift
      ;;
    *)
      echo "$usage" >&2
      exit 2
      ;;
  esac
done

cd "$(dirname "$0")/.."

# status 2 when the check cannot run, 1 when an output is unknown
give_up() {
  echo "xcheck: $1" >&2
  echo "XCHECK FAIL"
  exit 2
}

[ -z "$netlist" ] || [ $bad -eq 0 ] || give_up "--netlist and --bad exclude each other"
[ -n "$netlist" ] || [ $q_delay -eq 1 ] || give_up "--no-q-delay goes with --netlist only"

for tool in iverilog vvp python3 patch awk; do
  command -v $tool > /dev/null || give_up "$tool not found"
done

# icarus 12 reports every macro failing in the bist run, so version 13 is required
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || give_up "iverilog ${version:-of unknown version} found, 13 or later is required"
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

# kit models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
  || give_up "cannot read the macros from design.json"
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro in $macros; do
  models+=("$sram/$macro.v")
done
models+=("$kit/sg13g2_io/verilog/sg13g2_io.v")
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")

# design sources
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || give_up "cannot read the files from design.json"
if [ -n "$netlist" ]; then
  run=netlist
  sources=("$netlist" tests/xcheck/bondpad_70x70.v)
elif [ $bad -eq 1 ]; then
  run=$bad_case
  sources=()
  for file in $rtl; do
    sources+=("build/xcheck/$run/$file")
  done
else
  run=rtl
  read -ra sources <<< "$rtl"
fi

work=build/xcheck/$run
rm -rf "$work"
mkdir -p "$work" || give_up "cannot create $work"

# a bad case patches a copy of the rtl: dig_gate_without_reset drops the reset of the dig_gate
# register, read_bit0_stuck_at_one holds bit 0 of every macro's BIST read word at 1
if [ $bad -eq 1 ]; then
  for file in $rtl; do
    [ -r "$file" ] || give_up "$file is missing"
    mkdir -p "$work/$(dirname "$file")"
    cp "$file" "$work/$file"
  done
  patch -s -p1 -d "$work" -i "$PWD/tests/cases/xcheck_bad/$bad_case.patch" \
    || give_up "tests/cases/xcheck_bad/$bad_case.patch does not apply"
fi

# The kit's flip-flop and latch models switch Q with no delay. In the final netlist, where a
# macro's clock passes more cells from the core_clk pad than a BIST input from its register,
# the SRAM model then samples that input's next value at the same clock edge. The netlist run
# reads a run-time copy of the cell models in which Q and Q_N of every flip-flop and latch have
# a delay of 50 ps (the models' timescale is 1 ns / 10 ps); --no-q-delay reads the kit's file.
[ -r "$stdcell" ] || give_up "$stdcell is missing"
if [ -n "$netlist" ] && [ $q_delay -eq 1 ]; then
  delayed=$work/sg13g2_stdcell_q_delay.v
  awk '/^module sg13g2_(s?dfr|sdfbbp|dl[lh])/ { sequential = 1 }
       /^endmodule/ { sequential = 0 }
       sequential && /^[ \t]*buf \((Q|Q_N), int_fwire_IQN?\);/ { sub(/buf \(/, "buf #0.05 ("); changed++ }
       { print }
       END { print "// Q delays given: " changed + 0 > "/dev/stderr" }' "$stdcell" > "$delayed" 2> "$work/q_delay.txt" \
    || give_up "cannot write $delayed"
  # each of the 14 flip-flop and latch models has Q, and 7 have Q_N as well
  grep -qx "// Q delays given: 21" "$work/q_delay.txt" \
    || give_up "the kit's cell models changed: $(cat "$work/q_delay.txt"), 21 expected"
  models+=("$delayed")
else
  models+=("$stdcell")
fi

bench=tests/xcheck/wfp_xcheck_tb.sv
for file in "$bench" "${sources[@]}" "${models[@]}"; do
  [ -r "$file" ] || give_up "$file is missing"
done

iverilog -g2012 -DFUNCTIONAL -s wfp_xcheck_tb -o "$work/xcheck.vvp" "$bench" "${sources[@]}" "${models[@]}" \
  > "$work/compile.log" 2>&1 || give_up "compile failed, see $work/compile.log"

# one simulation from time 0 for each mode, side by side; in a stitched netlist every output
# register is on a chain and carries chain data in shift, so that mode is left to the shift
# simulation there
modes=(func mbist shift)
if [ -n "$netlist" ]; then
  modes=(func mbist)
fi
pids=()
for mode in "${modes[@]}"; do
  vvp -n "$work/xcheck.vvp" +mode=$mode > "$work/$mode.log" 2>&1 &
  pids+=($!)
done

verdict=0
for index in "${!modes[@]}"; do
  mode=${modes[$index]}
  wait "${pids[$index]}"
  status=$?
  line=$(grep -E "^$mode (PASS|FAIL):" "$work/$mode.log" | tail -n 1)
  if [ $status -ne 0 ] || [ -z "$line" ]; then
    line="$mode FAIL: the simulation ended without a result (status $status)"
    verdict=2
  elif [[ $line == "$mode FAIL:"* ]] && [ $verdict -eq 0 ]; then
    verdict=1
  fi
  echo "$line"
  [[ $line == "$mode PASS:"* ]] || echo "xcheck: see $work/$mode.log" >&2
done

if [ $verdict -ne 0 ]; then
  echo "XCHECK FAIL"
  exit $verdict
fi
echo "XCHECK PASS"
