#!/usr/bin/env bash
set -uo pipefail

make=${MAKE:-make}
log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0
open=0
stopped=""

report() {
  local verdict=$1 name=$2 detail=$3
  printf '%-5s %-28s %s\n' "$verdict" "$name" "$detail"
  if [ "$verdict" = PASS ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# step NAME COMMAND...: passes when the command exits 0
step() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    report PASS "$name" "$((SECONDS - start)) s"
    return 0
  fi
  report FAIL "$name" "$((SECONDS - start)) s, see $log"
  tail -15 "$log" | sed 's/^/      /'
  return 1
}

# known NAME COMMAND...: a failing own check that tb/pending lists under NAME counts as open
known() {
  local name=$1
  shift
  local log=$log_dir/$name.log
  if "$@" > "$log" 2>&1; then
    report PASS "$name" "passed, remove its row from tb/pending"
  elif grep -q "^$name " tb/pending; then
    printf '%-5s %-28s %s\n' OPEN "$name" "listed in tb/pending"
    open=$((open + 1))
  else
    report FAIL "$name" "see $log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# refused NAME PATTERN COMMAND...: passes when a check rejects its bad input with its own verdict,
# so that a crash or a missing tool is not taken for a rejection
refused() {
  local name=$1 verdict=$2
  shift 2
  local log=$log_dir/$name.log
  if "$@" > "$log" 2>&1; then
    report FAIL "$name" "accepted its bad input, see $log"
  elif grep -Eq "$verdict" "$log"; then
    report PASS "$name" "rejected its bad input"
  else
    report FAIL "$name" "ended without a verdict, see $log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# background NAME COMMAND...: starts a step beside the others; collect NAME reports it
declare -A background_pids
background() {
  local name=$1
  shift
  (
    start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
    echo "$verdict $((SECONDS - start))" > "$log_dir/$name.result"
  ) &
  background_pids[$name]=$!
}

collect() {
  local name=$1 verdict seconds
  wait "${background_pids[$name]}" || true
  if ! read -r verdict seconds < "$log_dir/$name.result"; then
    report FAIL "$name" "left no result"
    return
  fi
  if [ "$verdict" = PASS ]; then
    report PASS "$name" "$seconds s, beside the layout"
  else
    report FAIL "$name" "$seconds s, see $log_dir/$name.log"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# layout stage NAME: skipped once an earlier stage failed
stage() {
  local name=$1
  if [ -n "$stopped" ]; then
    report FAIL "$name" "not run, $stopped failed"
    return 1
  fi
  step "$name" "$make" "$name" || stopped=$name
}

# free space on the disk that holds build/; a full run of the test writes about 9 GB there
free_space() { df -Pk "$log_dir" | awk 'NR == 2 { printf "%.1f GB", $4 / 1048576 }'; }
echo "free space for build/: $(free_space) at the start, about 9 GB needed"

# sign-off configuration, and the bench of each release, which runs beside the layout stages
step lock signoff lock
rm -f "$log_dir"/*.result
stage eco_source
stage fast_source
stage fast_eco_source
stage compact_source
stage r16_source
background signoff_bench signoff run signoff/fei.toml -j 2 --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench
background eco_bench signoff run signoff/fei_eco.toml -j 2 --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_eco_bench
background fast_bench signoff run signoff/fei_fast.toml -j 2 --only lock,design,bench --out build/signoff/ci_fast_bench
background fast_eco_bench signoff run signoff/fei_fast_eco.toml -j 2 --only lock,design,bench \
  --out build/signoff/ci_fast_eco_bench
background compact_bench signoff run signoff/fei_compact.toml -j 2 --only lock,design,bench \
  --out build/signoff/ci_compact_bench
background r16_bench signoff run signoff/fei_r16.toml -j 2 --only lock,design,bench --out build/signoff/ci_r16_bench

# the reference model at 16 rules, and its rule-15 test on the 10-rule model of release 1.3
step r16_model "$make" r16_model_test
mkdir -p "$log_dir/model_10"
cp build/fast_eco/src/model/*.py "$log_dir/model_10/" && cp build/r16/src/model/test_model.py "$log_dir/model_10/"
refused r16_model_case 'FAIL test_lane_arms_and_hits_rule_15' env FEI_CASES=tests/cases python3 "$log_dir/model_10/test_model.py"

# own checks on their bad inputs
refused withdrawn_case 'withdrawn macro' python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v
refused route_case '^FAIL setup' "$make" check_route ROUTE_SUMMARY=tests/cases/route_negative_slack.rpt \
  ROUTE_DRC=/dev/null
refused vt_mix_case 'FAIL SLVT share' "$make" check_vt VT_DEF=tests/cases/vt_mix_bad.def
refused lef_case 'FAIL .*not on the east' "$make" check_lef CHECK_LEF=tests/cases/lef_bad.lef
refused lef_drop_in_case 'differs in shape or layer from the reference' "$make" check_lef \
  CHECK_LEF=tests/cases/lef_drop_in_bad.lef LEF_REFERENCE=tests/cases/lef_bad.lef
step gds_pair klayout -zz -rd out_dir="$log_dir" -r tests/cases/gds_pair.py
refused gds_compare_case '^equal layer M6 differs' "$make" compare_gds GDS_NEW="$log_dir/moved_wire.gds" \
  GDS_REFERENCE="$log_dir/memory_pins.gds" GDS_MAY_DIFFER='fake*' GDS_EQUAL_LAYERS='base M6'
refused gds_cells_case '^empty cell fakeram7_128x64: holds' "$make" compare_gds GDS_NEW="$log_dir/memory_pins.gds"
refused reset_sim_case 'XCHECK FAIL' "$make" sim_reset SIM_NETLIST=tests/cases/unreset_control.v
step scan_sim_tiny "$make" sim_scan SCAN_NETLIST=tests/cases/scan_tiny.v SCAN_CHAINS=tests/cases/scan_tiny_chains.txt
refused scan_sim_case 'SCAN FAIL' "$make" sim_scan SCAN_NETLIST=tests/cases/scan_tiny_broken.v \
  SCAN_CHAINS=tests/cases/scan_tiny_chains.txt

# event counters from near their top, on both register sources, and the wrapping counter refused
step unit_events "$make" unit_events
step unit_events_r16 "$make" unit_events UNIT_REGS=build/r16/src/rtl/fei_regs.sv
refused unit_events_case 'EVENTS FAIL' "$make" unit_events_mutant UNIT_REGS=build/r16/src/rtl/fei_regs.sv

# full-size flow as far as it goes
stage release
step kit_spread python3 scripts/kit_spread.py --points tests/cases/kit_spread_points.tsv --out "$log_dir/kit_spread.tsv"
refused kit_spread_case '^FAIL cell SDFHx9_ASAP7_75t_R is not in' python3 scripts/kit_spread.py \
  --points tests/cases/kit_spread_bad.tsv --out "$log_dir/kit_spread_bad.tsv"
refused memory_budgets_case 'FAIL view fakeram7_128x64: .*no setup arc' "$make" memory_budgets_case
stage synth
step reset_sim "$make" sim_reset SIM_NETLIST=build/fei/1_synth.v
stage floorplan
stage place
# each layout's early sign-off runs beside the next stages
if [ -f build/fei/3_place.def ]; then
  background early signoff run signoff/fei.toml --early build/fei/3_place.def --out build/signoff/ci_early
else
  background early signoff run signoff/fei.toml --early build/fei/1_synth.v --out build/signoff/ci_early
fi
step check_floorplan "$make" check_floorplan
refused check_floorplan_case '^FAIL' "$make" check_floorplan CHECK_TAMPER=tests/cases/floorplan_bad.tcl
stage cts
stage route
stage eco
stage final
if [ -f build/fei/6_final.v ] && [ -z "$stopped" ]; then
  step route_check "$make" check_route
  step vt_mix "$make" check_vt
  step scan_sim "$make" sim_scan
  step clock_report "$make" clock_report
  step gds_cells "$make" compare_gds GDS_NEW=build/fei/6_final.gds
  step release_pins python3 scripts/pin_list.py build/fei/6_final.def --check fast/release_1_0_pins.txt
  sed 's/^pin ahb_haddr\[0\] M5 84000 /pin ahb_haddr[0] M5 84054 /' fast/release_1_0_pins.txt > "$log_dir/pins_moved.txt"
  refused release_pins_case "^FAIL .*lacks 'pin ahb_haddr\[0\]" python3 scripts/pin_list.py build/fei/6_final.def \
    --check "$log_dir/pins_moved.txt"
  refused clock_report_case '^FAIL port registers' "$make" clock_report CHECK_TAMPER=tests/cases/clock_late_port.tcl
fi
# memory timing budgets on release 1.0's final layout, beside the later stages
if [ -f build/fei/6_final.def ] && [ -z "$stopped" ]; then
  background memory_budgets "$make" memory_budgets_ci MEMORY_BUDGET_JOBS=3
fi
step equiv "$make" equiv

# release 1.1, the ECO on the routed release 1.0 database
stage eco_synth
stage eco_logic
stage eco_place
stage eco_route
if [ -f build/eco/3_eco_route.odb ] && [ -z "$stopped" ]; then
  step eco_route_check "$make" check_route ROUTE_SUMMARY=build/eco/reports/3_eco_route.summary.rpt \
    ROUTE_DRC=build/eco/reports/3_eco_route_drc.rpt
fi
step eco_equiv "$make" eco_equiv

# the 1.5 GHz grade, a fresh implementation of release 1.1, through detailed routing
stage fast_synth
stage fast_floorplan
stage fast_place
if [ -f build/fast/3_place.def ]; then
  background fast_early signoff run signoff/fei_fast.toml --early build/fast/3_place.def \
    --out build/signoff/ci_fast_early
fi
stage fast_cts
stage fast_route
if [ -f build/fast/5_route.odb ] && [ -z "$stopped" ]; then
  step fast_pins python3 scripts/pin_list.py build/fast/3_place.def --check fast/release_1_0_pins.txt
  step fast_spares "$make" check_spares SPARES_DEF=build/fast/3_place.def
  sed -E 's/^(    - spare_0_tie \S+ \+ PLACED \( )[0-9]+ [0-9]+/\13000 70000/' build/fast/3_place.def \
    > "$log_dir/spare_in_port_region.def"
  refused fast_spares_case 'FAIL spares: spare_0_tie lies in a port register region' "$make" check_spares \
    SPARES_DEF="$log_dir/spare_in_port_region.def"
  step fast_route_check "$make" check_route ROUTE_SUMMARY=build/fast/reports/5_global_repair.summary.rpt \
    ROUTE_DRC=build/fast/reports/5_route_drc.rpt ROUTE_NAME=fei_fast
fi

# release 1.3, the metal-only revision of the grade, on the grade's final database
stage fast_eco_start
stage fast_eco_final
if [ -f build/fast_eco/6_final.odb ] && [ -z "$stopped" ]; then
  background fast_eco_early signoff run signoff/fei_fast_eco.toml --early build/fast_eco/6_final.def \
    --out build/signoff/ci_fast_eco_early
  step fast_eco_route_check "$make" check_route ROUTE_SUMMARY=build/fast_eco/reports/6_final.summary.rpt \
    ROUTE_DRC=build/fast_eco/reports/2_eco_route_low_drc.rpt ROUTE_NAME=fei_fast_eco
  step fast_eco_pins python3 scripts/pin_list.py build/fast_eco/6_final.def --check fast/release_1_0_pins.txt
  step fast_eco_spares "$make" fast_eco_spares
  refused fast_eco_spares_case 'FAIL spares: used spare' "$make" fast_eco_spares FAST_ECO_SPARES_DEF=build/fast/6_final.def
  # a wire of an unchanged net moved by one unit must be refused
  awk '/^NETS /{nets=1} nets && /^    - _000100_ /{hit=1} hit && /ROUTED M[0-9] \( [0-9]+ /{sub(/ROUTED (M[0-9]) \( [0-9]+/, "&1"); hit=0} {print}' \
    build/fast_eco/1_connect.def > "$log_dir/rewired_moved_wire.def"
  refused splice_case '^FAIL splice: net .* differs from the start' python3 scripts/splice_nets.py \
    --start build/fast/6_final.def --rewired "$log_dir/rewired_moved_wire.def" --routed build/fast_eco/2_route_low.def build/fast_eco/2_route_high.def \
    --nets build/fast_eco/eco_nets.txt --out "$log_dir/spliced.def" --layers "$log_dir/spliced_layers.txt"
fi

# release 1.4, the compact derivative, a fresh implementation in the slot's outline, to its final database
stage compact_synth
stage compact_floorplan
stage compact_place
if [ -f build/compact/3_place.def ]; then
  background compact_early signoff run signoff/fei_compact.toml --early build/compact/3_place.def \
    --out build/signoff/ci_compact_early
fi
stage compact_layout
if [ -f build/compact/6_final.def ] && [ -z "$stopped" ]; then
  step compact_route_check "$make" check_route STAGE_DIR=build/compact ROUTE_NAME=fei_compact ROUTE_PENDING=/dev/null
  step compact_floorplan_check "$make" compact_floorplan_check
  refused compact_floorplan_case '^FAIL +port_registers' "$make" compact_floorplan_check \
    CHECK_TAMPER=tests/cases/port_register_far.tcl
  step compact_pins python3 scripts/pin_list.py build/compact/6_final.def --check-order fast/release_1_0_pins.txt
  sed -e 's/^\(    - \)w_ds_flit\[5\] /\1TMP /' -e 's/^\(    - \)w_ds_flit\[6\] /\1w_ds_flit[5] /' \
    -e 's/^\(    - \)TMP /\1w_ds_flit[6] /' build/compact/6_final.def > "$log_dir/pins_swapped.def"
  refused compact_pins_case '^FAIL .*west edge differs' python3 scripts/pin_list.py "$log_dir/pins_swapped.def" \
    --check-order fast/release_1_0_pins.txt
  step compact_spares "$make" compact_spares
  step compact_gds_cells "$make" compare_gds GDS_NEW=build/compact/6_final.gds
  refused compact_spares_case 'FAIL spares: spare_0_11/CLK' "$make" compact_spares \
    COMPACT_SPARES_DEF=build/fast/6_final.def COMPACT_SPARES_SETTINGS=flow/fast/settings.tcl
fi

# release 1.5, the 16-rule derivative, a fresh implementation on release 1.0's outline rule, to its final database
stage r16_synth
stage r16_floorplan
stage r16_place
if [ -f build/r16/3_place.def ]; then
  background r16_early signoff run signoff/fei_r16.toml --early build/r16/3_place.def --out build/signoff/ci_r16_early
fi
stage r16_layout
if [ -f build/r16/6_final.def ] && [ -z "$stopped" ]; then
  background r16_equiv "$make" r16_equiv THREADS=4
  step r16_route_check "$make" check_route STAGE_DIR=build/r16 ROUTE_NAME=fei_r16 ROUTE_PENDING=/dev/null
  step r16_floorplan_check "$make" r16_floorplan_check
  refused r16_floorplan_case '^FAIL +port_registers' "$make" r16_floorplan_check \
    CHECK_TAMPER=tests/cases/port_register_far.tcl
  step r16_pins python3 scripts/pin_list.py build/r16/6_final.def --check-order fast/release_1_0_pins.txt
  sed -e 's/^\(    - \)w_us_flit\[7\] /\1TMP /' -e 's/^\(    - \)w_us_flit\[8\] /\1w_us_flit[7] /' \
    -e 's/^\(    - \)TMP /\1w_us_flit[8] /' build/r16/6_final.def > "$log_dir/r16_pins_swapped.def"
  refused r16_pins_case '^FAIL .*west edge differs' python3 scripts/pin_list.py "$log_dir/r16_pins_swapped.def" \
    --check-order fast/release_1_0_pins.txt
  step r16_spares "$make" r16_spares
  step r16_gds_cells "$make" compare_gds GDS_NEW=build/r16/6_final.gds
  refused r16_spares_case 'FAIL spares: spare_0_11/CLK' "$make" r16_spares \
    R16_SPARES_DEF=build/fast/6_final.def R16_SPARES_SETTINGS=flow/fast/settings.tcl
fi

for name in signoff_bench eco_bench fast_bench fast_eco_bench compact_bench r16_bench early fast_early fast_eco_early compact_early r16_early r16_equiv memory_budgets; do
  if [ -n "${background_pids[$name]:-}" ]; then collect $name; else report FAIL "$name" "not started"; fi
done

echo "free space for build/: $(free_space) at the end"
echo "$passed passed, $failed failed, $open open"
[ "$failed" -eq 0 ]
