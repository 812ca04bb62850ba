#!/bin/bash
# Usage: gate_mutants.sh FOLDER "SIMULATOR" "PLUSARGS" BENCH_FILES...
set -u
folder=$1
simulator=$2
plusargs=$3
shift 3
files=("$@")

# MUTANTS
# name, file, sed edit
mutants=(
  "bank_shut rtl/fsync_sram_256x64.sv /\.enable/s/(ce_in)/(1'b0)/"
  "score_shut rtl/fsync_sram_256x32.sv /\.enable/s/(ce_in)/(1'b0)/"
  "read_port_shut rtl/fsync_regfile_128x64.sv /\.enable/s/(read_enable)/(1'b0)/"
  "write_port_shut rtl/fsync_regfile_128x64.sv /\.enable/s/(write_enable)/(1'b0)/"
  "bank_read_only rtl/fsync_slice_window.sv s/(write | read)/(read)/"
)

# CONTROL
# A gate held open changes no port, so the bench must pass on it: that shows
# each verdict comes from the bench's own run.
control="bank_open rtl/fsync_sram_256x64.sv /\.enable/s/(ce_in)/(1'b1)/"

run=$(grep -m1 . tb/runs.txt)

# Prints PASS or FAIL as the bench's verdict, or nothing where the run gave none.
verdict() {
  local name file edit dir
  read -r name file edit <<< "$1"
  dir=$folder/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp --parents "${files[@]}" "$dir/"
  sed -i "$edit" "$dir/$file"
  if cmp -s "$file" "$dir/$file"; then
    echo UNCHANGED
    return
  fi
  printf "$dir/%s\n" "${files[@]}" > "$dir/files.f"
  # shellcheck disable=SC2086
  $simulator -f "$dir/files.f" --top fsync_tb $run $plusargs > "$dir/run.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)$' "$dir/run.log" | tail -1 | cut -d' ' -f2
}

caught=0
for mutant in "${mutants[@]}"; do
  name=${mutant%% *}
  result=$(verdict "$mutant")
  case $result in
    FAIL) caught=$((caught + 1)); echo "gate-mutants: $name caught by $run" ;;
    PASS) echo "gate-mutants: $name survives $run" ;;
    UNCHANGED) echo "gate-mutants: $name changed nothing in its file"; exit 1 ;;
    *) echo "gate-mutants: $name gave no verdict (see $folder/$name/run.log)"; exit 1 ;;
  esac
done
result=$(verdict "$control")
if [ "$result" != PASS ]; then
  echo "gate-mutants: control ${control%% *} gave '$result', not PASS (see $folder/${control%% *}/run.log)"
  exit 1
fi
echo "gate-mutants: control ${control%% *} passes, as it must"
echo "gate-mutants: $caught of ${#mutants[@]} caught"
[ "$caught" -eq "${#mutants[@]}" ]
