#!/bin/bash
set -u
out=$OUT
mkdir -p "$out"
failed=0

expect() {
  local want=$1 name=$2 reason=$3
  shift 3
  local log=$out/$name.log
  if "$@" >"$log" 2>&1; then
    result=passed
  else
    result=failed
  fi
  if [ "$want" = pass ]; then
    if [ $result = passed ]; then
      echo "$name: passed"
    else
      echo "FAIL $name: the good input failed, see $log"
      grep -m3 '^FAIL' "$log"
      failed=$((failed + 1))
    fi
  elif [ $result = passed ]; then
    echo "FAIL $name: the check passed a bad input, see $log"
    failed=$((failed + 1))
  elif grep -q -E "$reason" "$log"; then
    echo "$name: $(grep -m1 -E "$reason" "$log")"
  else
    echo "FAIL $name: the check failed without '$reason', see $log"
    grep -m3 '^FAIL' "$log"
    failed=$((failed + 1))
  fi
}

# scan shift, on small panel netlists
python3 tests/cases/scan_shift/make_cases.py "$out/scan_shift"
expect pass scan_good "" python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/good.v" --work "$out/scan_shift/good"
expect fail scan_se_low "^FAIL chain 1: the pattern never comes out" \
  python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/se_low.v" --work "$out/scan_shift/se_low"
expect fail scan_gate_closed "^FAIL chain 0: the pattern never comes out" \
  python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/gate_closed.v" --work "$out/scan_shift/gate_closed"
expect fail scan_broken "^FAIL scan_in\[3\]: chain forks or breaks" \
  python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/broken.v" --work "$out/scan_shift/broken"
expect fail scan_long "^FAIL scan_in\[2\]: 601 flops, more than 600" \
  python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/long.v" --work "$out/scan_shift/long"
expect fail scan_crossed "^FAIL scan_in\[4\] ends at scan_out\[5\]" \
  python3 scripts/scan_shift.py panel --netlist "$out/scan_shift/crossed.v" --work "$out/scan_shift/crossed"

# four-state simulation, with one reset taken out of the RTL
mkdir -p "$out/four_state"
sed '/^      bvalid_q  <= 1.b0;$/d' rtl/node/node_cfg.sv >"$out/four_state/node_cfg.sv"
expect fail four_state_bvalid "^rtl: FAIL .* axil_bvalid has unknown bits" \
  python3 scripts/four_state.py rtl --replace "rtl/node/node_cfg.sv=$out/four_state/node_cfg.sv" --work "$out/four_state/work"

# channel-store read latency, on small panel netlists
python3 tests/cases/read_latency/make_cases.py "$out/read_latency"
expect pass latency_good "" env NETLIST="$out/read_latency/good.v" $OPENROAD scripts/check_read_latency.tcl
expect fail latency_extra_stage "^FAIL channel-store read takes 4 cycles" \
  env NETLIST="$out/read_latency/extra_stage.v" $OPENROAD scripts/check_read_latency.tcl
expect fail latency_port_address "^FAIL .*address from port chan_addr" \
  env NETLIST="$out/read_latency/port_address.v" $OPENROAD scripts/check_read_latency.tcl

# targets, on faults planted in the final databases
mkdir -p "$out/targets"
for fault in slvt channel keepout_cell keepout_wire keepout_patch keepout_rail; do
  level=node
  db=$NODE_DB
  if [ $fault = slvt ]; then
    level=panel
    db=$PANEL_DB
  fi
  if ! env IN="$db" FAULT="tests/cases/targets/$fault.tcl" OUT="$out/targets/$fault.odb" \
    $OPENROAD tests/cases/floorplan/plant.tcl >"$out/targets/$fault.plant.log" 2>&1; then
    echo "FAIL targets_$fault: the fault could not be planted, see $out/targets/$fault.plant.log"
    failed=$((failed + 1))
    continue
  fi
  case $fault in
    slvt) reason="^FAIL .*more than 35.0% SLVT" ;;
    channel) reason="^FAIL channel u_panel2 to u_panel3 is 1[2-9]\.[0-9]+ um" ;;
    keepout_cell) reason="^FAIL .*NAND2.*lies in the keep-out" ;;
    keepout_wire) reason="^FAIL M3 wire of .* in the keep-out" ;;
    keepout_patch) reason="^FAIL M2 patch of .* in the keep-out" ;;
    keepout_rail) reason="^FAIL supply shape of VSS .* in the keep-out" ;;
  esac
  expect fail "targets_$fault" "$reason" env LEVEL=$level DB="$out/targets/$fault.odb" $OPENROAD scripts/check_targets.tcl
done

# flat timing, on copies of the final files with one fault each
python3 tests/cases/flat_timing/make_cases.py "$PANEL_NETLIST" "$PANEL_SPEF" "$out/flat_timing"
flat="env CORNER=ss MODE=func PANEL_NETLIST=$PANEL_NETLIST NODE_NETLIST=$NODE_NETLIST PANEL_SPEF=$PANEL_SPEF NODE_SPEF=$NODE_SPEF REPORT_DIR=$out/flat_timing"
expect fail flat_missing "^FAIL func/ss: cannot read" $flat NODE_SPEF="$out/flat_timing/missing.spef" $STA scripts/flat_timing.tcl
expect fail flat_unlinked "^FAIL func/ss: link: .*UNKNOWNx1_ASAP7_75t_R not found" \
  $flat PANEL_NETLIST="$out/flat_timing/unlinked.v" $STA scripts/flat_timing.tcl
expect fail flat_unmatched "^FAIL func/ss: .*unmatched.sdc: .*no_such_pin" \
  $flat NODE_SDC="$out/flat_timing/unmatched.sdc" $STA scripts/flat_timing.tcl
expect fail flat_unannotated "^FAIL func/ss: [0-9]+ drivers without parasitics" \
  $flat PANEL_SPEF="$out/flat_timing/unannotated.spef" $STA scripts/flat_timing.tcl
expect fail flat_fast_clock "^FAIL func/ss setup: worst slack -" \
  $flat NODE_SDC="$out/flat_timing/fast_clock.sdc" $STA scripts/flat_timing.tcl

# the top's timing model, on copies of the slow model with one fault each;
# the slow model as the fast one comes with the slow min arcs, as a session
# with both corners loaded would write them
python3 tests/cases/views/make_cases.py "$NODE_VIEWS/epd_node_ss.lib" "$out/views"
views="env REPORT_DIR=$out/views"
expect fail views_slow_as_fast "^FAIL func/ff hold: \S+ is [0-9]{3}\.[0-9] ps more optimistic in the model" \
  $views CORNER=ff MODE=func MODEL="$out/views/slow_as_fast.lib" MIN_ARCS="$NODE_VIEWS/epd_node_ss_min_arcs.tcl" \
  FLAT_PORTS="$FLAT_TIMING/func_ff_ports.txt" $STA scripts/check_views.tcl
expect fail views_lost_arc "^FAIL func/ss setup: chan0_tvalid is timed in the flat run" \
  $views CORNER=ss MODE=func MODEL="$out/views/lost_arc.lib" MIN_ARCS="$NODE_VIEWS/epd_node_ss_min_arcs.tcl" \
  FLAT_PORTS="$FLAT_TIMING/func_ss_ports.txt" $STA scripts/check_views.tcl

if [ $failed -gt 0 ]; then
  echo "bad inputs: $failed checks did not behave"
  exit 1
fi
echo "bad inputs: every check failed each of its bad inputs"
