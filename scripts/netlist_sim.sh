#!/usr/bin/env bash
# Bench runs on the final soissons_dla netlist, each with a VCD of the netlist's nets over its power window
#
#   scripts/netlist_sim.sh TEST:FROM_NS:TO_NS[:NAME] ...
#
# TO_NS "end" dumps until the bench finishes. NAME (default TEST) names the dump, NAME.vcd.
# POWER_DB names the database (build/flow/6_final.odb), POWER_WORK the output folder.
set -euo pipefail

database=${POWER_DB:-build/flow/6_final.odb}
work=${POWER_WORK:-build/flow/power}
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "netlist simulation: FAIL, $*"
  exit 1
}

[[ $# -gt 0 ]] || fail "no run given"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[[ -f $database ]] || fail "no database $database"
mkdir -p "$work"

# netlist without fill and antenna cells, which have no function
netlist=$work/netlist.v
if [[ ! -f $netlist || $database -nt $netlist ]]; then
  cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp} $netlist
TCL
  openroad -threads 4 -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || { rm -f "$netlist"; fail "write_verilog from $database (see $work/write_netlist.log)"; }
fi

# Cell models from the Liberty functions. Their flops update by nonblocking assignment, so a
# zero-delay clock tree loses no bit. The clock gate has no function there and comes from tb.
if [[ ! -f $work/cells.v || $liberty -nt $work/cells.v ]]; then
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "cell models from $liberty (see $work/cells.log)"
fi

# Synthesis names most nets with a leading underscore, which Verilator leaves out of a trace
# unless told. The C++ is built without optimisation: the runs are short and the build is long.
#
# The harness opens the dump at the window's start and ends the run at its close, so a
# second run of the same test without a dump has to reach BENCH PASS.
cat > "$work/power_bench.sv" <<'SV'
`timescale 1ns / 1ps
module power_bench;
  soissons_dla_tb bench ();

  string dump;
  string to_text;
  real from_ns;
  real to_ns;
  bit to_end;

  initial begin
    if ($value$plusargs("dump=%s", dump)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%s", to_text)) begin
        $display("POWER WINDOW INVALID");
        $finish;
      end
      to_end = to_text == "end";
      to_ns = to_text.atoreal();
      if (!to_end && to_ns <= from_ns) begin
        $display("POWER WINDOW INVALID");
        $finish;
      end
      #(from_ns);
      $dumpfile(dump);
      $dumpvars(1, bench.dut);
      if (!to_end) begin
        #(to_ns - from_ns);
        $dumpflush;
        $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
        $finish;
      end
    end
  end

  final begin
    if (to_end) $display("POWER WINDOW %0.1f %0.1f", from_ns, $realtime);
  end
endmodule
SV

bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
sources=("$work/power_bench.sv" $bench_files tb/sg13g2_slgcp_1.sv "$work/cells.v" "$netlist"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
build=(verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint
  -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module power_bench --Mdir "$work/obj" -o power_bench
  --output-split 20000 --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
  -Imodel -Itb "${sources[@]}")
stamp=$( (echo "${build[@]}"; cat "${sources[@]}") | sha256sum | cut -c1-16)
binary=$work/obj/power_bench
if [[ ! -x $binary || $(cat "$work/obj/stamp" 2>/dev/null) != "$stamp" ]]; then
  rm -rf "$work/obj"
  start=$SECONDS
  "${build[@]}" -j "${THREADS:-8}" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "build (see $work/compile.log)"; }
  echo "$stamp" > "$work/obj/stamp"
  echo "netlist simulation: built in $((SECONDS - start)) s"
fi

# each run whole, then its window with a dump
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for spec in "$@"; do
  IFS=: read -r test from_ns to_ns run <<< "$spec"
  run=${run:-$test}
  [[ -n $test && -n $from_ns && -n $to_ns ]] || fail "$spec is not TEST:FROM_NS:TO_NS[:NAME]"
  rm -f "$work/$run.vcd" "$work/$run.window.log"

  start=$SECONDS
  "$binary" +test="$test" +period_ns="$period" > "$work/$run.log" 2>&1 || true
  grep -q "^BENCH PASS" "$work/$run.log" || { tail -5 "$work/$run.log"; fail "$test does not pass on the netlist (see $work/$run.log)"; }
  ! grep -q "BENCH FAIL\| ERROR " "$work/$run.log" || fail "$test reports errors (see $work/$run.log)"

  "$binary" +test="$test" +period_ns="$period" +dump="$work/$run.vcd" +from_ns="$from_ns" +to_ns="$to_ns" \
    > "$work/$run.window.log" 2>&1 || true
  grep -q "^POWER WINDOW [0-9]" "$work/$run.window.log" \
    || fail "$test gave no window from $from_ns to $to_ns ns (see $work/$run.window.log)"
  ! grep -q "BENCH FAIL\| ERROR " "$work/$run.window.log" || fail "$test reports errors in its window (see $work/$run.window.log)"
  [[ -s $work/$run.vcd ]] || fail "$test wrote no dump"

  # OpenSTA's read_vcd has no case for real values (r<value> <id>): it drops the value and takes
  # the id for the next token, so an id that begins with # resets the time. The SRAM models'
  # timing variables are reals and carry no power, so their changes are taken out.
  sed -i '/^\$enddefinitions/,$ {/^[rR]/d}' "$work/$run.vcd"
  echo "netlist simulation: $test passes; $(grep -m1 '^POWER WINDOW' "$work/$run.window.log" | cut -d' ' -f3-4 | sed 's/ / to /') ns dumped to $work/$run.vcd ($((SECONDS - start)) s)"
done
