#!/usr/bin/env bash
# Memory BIST through the TAP on the routed soissons_dla netlist, with SDF delays (Icarus)
#
#   scripts/bist_netlist_sim.sh [CORNER ...]
#
# BIST_DB and BIST_SPEF name the routed database and its parasitics, BIST_WORK the output folder.
set -euo pipefail

corners=${*:-typ slow fast}
database=${BIST_DB:-build/flow/6_final.odb}
parasitics=${BIST_SPEF:-build/flow/6_final.spef}
work=${BIST_WORK:-build/flow/bist_sim}
period=${BIST_PERIOD_NS:-8.695}
timeout=${BIST_TIMEOUT:-5400}
jobs=${BIST_JOBS:-3}
stuck=${BIST_STUCK_MACRO:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "bist netlist: FAIL, $*"
  exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" "$parasitics" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f $file ]] || fail "no file $file"
done
for corner in $corners; do
  [[ $corner =~ ^(typ|slow|fast)$ ]] || fail "unknown corner $corner"
done

# a corner's own parasitics (6_final_slow.spef) where the flow writes one
corner_parasitics() {
  local own=${parasitics%.spef}_$1.spef
  if [[ -f $own ]]; then echo "$own"; else echo "$parasitics"; fi
}
mkdir -p "$work"

# netlist and one SDF a corner
stamp="$corners: $database $(for corner in $corners; do corner_parasitics $corner; done)"
stale=0
[[ -f $work/written && $(cat "$work/written") == "$stamp" ]] || stale=1
for file in ${stamp#*: }; do
  if [[ $file -nt $work/written ]]; then stale=1; fi
done
if [[ $stale -eq 1 ]]; then
  rm -f "$work/written"
  {
    echo "source flow/soissons_dla/setup.tcl"
    echo "source flow/lib/session.tcl"
    echo "source flow/lib/clock.tcl"
    echo "read_corner_views {$corners}"
    echo "read_db $database"
    echo "read_checked_sdc constraints/bist.sdc"
    for corner in $corners; do
      echo "read_spef -corner $corner $(corner_parasitics $corner)"
    done
    echo "write_verilog $work/routed.v"
    for corner in $corners; do
      echo "write_sdf -corner $corner -divider . -include_typ -no_timestamp $work/routed_$corner.sdf"
    done
  } > "$work/write_views.tcl"
  openroad -threads 4 -no_init -exit "$work/write_views.tcl" > "$work/write_views.log" 2>&1 \
    || fail "netlist and SDF from $database (see $work/write_views.log)"
  grep -q "^\[ERROR" "$work/write_views.log" && fail "netlist and SDF from $database (see $work/write_views.log)"
  echo "$stamp" > "$work/written"
fi

# Icarus takes a backslash-escaped dot in an SDF name for a hierarchy step, so escaped names
# become plain ones in both files (. to __, brackets to _). Fill and antenna cells carry no
# logic and go. Icarus cannot annotate INTERCONNECT from or to a top-level port, and it
# supports neither COND nor TIMINGCHECK, so those entries go too and are counted. Every COND
# arc of this kit has an unconditional twin with its own delay, which stays. OpenSTA writes
# the header's voltage and temperature without a typical value, which Icarus reports as an
# error, so they get one.
# INTERCONNECT entries of 0.000 in every field are counted and left out, because annotating
# them changes nothing and each one costs Icarus a name search through the flat scope.
# INTERCONNECT entries from a tie cell's output are counted and left out as well: the net is
# constant, so its delay changes no waveform, and Icarus cannot insert the delay on a net that
# enters two input ports of one instance when the later-declared port comes first in the SDF
# (a tie cell that drives the same bit of a macro's A_BIST_BM and A_BM).
# The macro models declare one full path from each read clock to the whole DOUT bus, and
# Icarus rejects a bit-select in an IOPATH (the rest of the file is then lost), so the
# per-bit arcs become one arc with the largest rise and fall of the bus. The bits differ by
# 20 ps at most. The macros' Liberty times DOUT from A_CLK and B_CLK only, while BIST reads
# through the model's A_BIST_CLK and B_BIST_CLK paths. Both clocks share one net here, so
# the BIST paths take the same delays.
python3 - "$work" $corners << 'EOF' || fail "netlist and SDF preparation (see $work/prepare.log)"
import re
import sys

work, corners = sys.argv[1], sys.argv[2:]
log = open(f"{work}/prepare.log", "w")

def plain(name):
    return name.replace(".", "__").replace("[", "_").replace("]", "_")

# netlist
text = open(f"{work}/routed.v").read()
lines = [line for line in text.splitlines(True) if not re.match(r"\s*sg13g2_(fill_\d+|antennanp)\s", line)]
dropped_cells = text.count("\n") + 1 - len(lines)
text = "".join(lines)
escaped = set(re.findall(r"\\(\S+) ", text))
words = set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_$]*\b", re.sub(r"\\\S+ ", " ", text)))
renamed = {name: plain(name) for name in escaped}
if len(set(renamed.values())) != len(renamed) or set(renamed.values()) & words:
    print("escaped names collide once made plain", file=log)
    sys.exit(1)
text = re.sub(r"\\(\S+) ", lambda match: renamed[match.group(1)] + " ", text)
if "\\" in text:
    print("escaped names left in the netlist", file=log)
    sys.exit(1)
open(f"{work}/netlist.v", "w").write(text)
instances = set(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+(\S+)\s*\(", text, re.M))
ties = set(re.findall(r"^\s*sg13g2_tie(?:hi|lo)\s+(\S+)\s*\(", text, re.M))
print(f"netlist: {len(instances)} cells, {len(ties)} of them tie cells, {dropped_cells} fill and antenna cells "
      f"left out, {len(renamed)} escaped names made plain", file=log)
if not ties:
    print("netlist: no tie cell found", file=log)
    sys.exit(1)

# SDF
for corner in corners:
    counts = dict.fromkeys(["cells", "iopath", "read_iopath", "interconnect", "zero_interconnect",
                            "port_interconnect", "antenna_interconnect", "tie_interconnect", "cond",
                            "timingcheck"], 0)
    out = []
    read_paths = {}
    source = open(f"{work}/routed_{corner}.sdf").read()
    source = source.replace("\\.", "__").replace("\\[", "_").replace("\\]", "_")
    source = re.sub(r"\((VOLTAGE|TEMPERATURE) ([-0-9.]+)::([-0-9.]+)\)", r"(\1 \2:\2:\3)", source)
    if "\\" in source:
        print(f"{corner}: escaped characters left in the SDF", file=log)
        sys.exit(1)
    lines = source.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("(TIMINGCHECK"):
            depth = 0
            while True:
                depth += lines[index].count("(") - lines[index].count(")")
                counts["timingcheck"] += 1
                index += 1
                if depth <= 0:
                    break
            continue
        if stripped.startswith("(COND "):
            depth = line.count("(") - line.count(")")
            while depth > 0:
                index += 1
                depth += lines[index].count("(") - lines[index].count(")")
            counts["cond"] += 1
            index += 1
            continue
        match = re.match(r"\(INTERCONNECT (\S+) (\S+) ", stripped)
        if match:
            ends = [match.group(1), match.group(2)]
            if any("." not in end for end in ends):
                counts["port_interconnect"] += 1
            elif any(end.split(".")[0].startswith("ANTENNA_") and end.split(".")[0] not in instances for end in ends):
                counts["antenna_interconnect"] += 1
            elif ends[0].split(".")[0] in ties:
                counts["tie_interconnect"] += 1
            elif all(float(value) == 0 for value in re.findall(r"[-0-9.]+", stripped[match.end():])):
                counts["zero_interconnect"] += 1
            else:
                counts["interconnect"] += 1
                out.append(line)
            index += 1
            continue
        if stripped.startswith("(INSTANCE ") and stripped != "(INSTANCE)":
            counts["cells"] += 1
            name = stripped[len("(INSTANCE "):-1]
            if name not in instances:
                print(f"{corner}: SDF cell {name} is not in the netlist", file=log)
                sys.exit(1)
        match = re.match(r"\s*\(IOPATH ([AB])_CLK \1_DOUT\[\d+\] \(([-0-9.:]+)\) \(([-0-9.:]+)\)\)$", line)
        if match:
            delays = [float(value.split(":")[1]) for value in match.group(2, 3)]
            port = match.group(1)
            read_paths[port] = [max(pair) for pair in zip(read_paths.get(port, delays), delays)]
            counts["iopath"] += 1
            index += 1
            if not lines[index].strip().startswith("(IOPATH"):
                for port, (rise, fall) in read_paths.items():
                    for clock in (f"{port}_CLK", f"{port}_BIST_CLK"):
                        out.append(f"    (IOPATH {clock} {port}_DOUT ({rise:.3f}:{rise:.3f}:{rise:.3f}) ({fall:.3f}:{fall:.3f}:{fall:.3f}))")
                        counts["read_iopath"] += 1
                read_paths = {}
            continue
        if "[" in stripped and stripped.startswith("(IOPATH "):
            print(f"{corner}: bit-select IOPATH {stripped}", file=log)
            sys.exit(1)
        if stripped.startswith("(IOPATH "):
            counts["iopath"] += 1
        out.append(line)
        index += 1
    open(f"{work}/{corner}.sdf", "w").write("\n".join(out) + "\n")
    print(f"{corner}: " + ", ".join(f"{key} {value}" for key, value in counts.items()), file=log)
EOF
cat "$work/prepare.log"

# A copy of the single-port macro core with bit 0 of word 37 stuck at 0 in one instance,
# named by BIST_STUCK_MACRO; the bad case needs it, the real run never builds it.
core_1p=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
if [[ -n $stuck ]]; then
  core_1p=$work/RM_IHPSG13_1P_core_behavioral_bm_bist_stuck.v
  grep -q "^module SRAM_1P_behavioral_bm_bist " "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    || fail "the single-port core model no longer has the shape the stuck bit is added to"
  sed -e 's/^reg .*dr_r;$/&\nreg stuck = 1'"'"'b0;/' \
      -e 's/^\(\s*\)memory\[ADDR_MUX\] <= \(.*\);$/&\n\1if (stuck \&\& ADDR_MUX == 37) memory[37][0] <= 1'"'"'b0;/' \
      -e 's/^assign A_DOUT=  dr_r;$/&\ninitial stuck = $test$plusargs("stuck_macro") \&\& $sformatf("%m") == {"bist_netlist_tb.dut.", "'"$stuck"'", ".i_SRAM_1P_behavioral_bm_bist"};/' \
      "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$core_1p"
  [[ $(grep -c "stuck" "$core_1p") -eq 3 ]] || fail "the stuck bit did not go into $core_1p"
fi

iverilog -g2012 -gspecify -ginterconnect -o "$work/bist_netlist.vvp" -s bist_netlist_tb \
  tb/bist_netlist/bist_netlist_tb.sv "$work/netlist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$core_1p" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile (see $work/compile.log)"; }

# corners in parallel
# vvp ignores SIGTERM while $sdf_annotate runs, so the time-out ends it with SIGKILL a minute later.
run_corner() {
  local corner=$1
  local log=$work/bist_$corner.log
  local started=$SECONDS
  local status=0
  timeout -k 60 "$timeout" vvp -n "$work/bist_netlist.vvp" -sdf-warn +sdf="$work/$corner.sdf" +corner=$corner \
    +period_ns=$period ${stuck:++stuck_macro} > "$log" 2>&1 &
  local simulator=$!
  while kill -0 $simulator 2> /dev/null && ! grep -q "^bist $corner: annotated" "$log"; do
    sleep 5
  done
  local annotated=$((SECONDS - started))
  wait $simulator || status=$?
  [[ $status -eq 0 ]] || echo "bist $corner: vvp ended with $status after $((SECONDS - started)) s" >> "$log"
  if grep -q "^bist $corner: annotated" "$log"; then
    echo "bist $corner: annotation $annotated s, run time $((SECONDS - started)) s" >> "$log"
  fi
}

running=0
for corner in $corners; do
  run_corner "$corner" &
  running=$((running + 1))
  if [[ $running -ge $jobs ]]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait

# verdict per corner
failed=""
for corner in $corners; do
  log=$work/bist_$corner.log
  # Any SDF message at all is a failure: what Icarus cannot take was left out above.
  annotation=$(grep -c -E "SDF (ERROR|WARNING)|VPI error|NULL handle" "$log" || true)
  grep "^bist $corner: \(core period\|status\|macro\|tdo\|annotation\|vvp\)" "$log" || true
  verdict=$(grep "^bist $corner: \(PASS\|FAIL\)" "$log" || true)
  ended=$(grep "^bist $corner: vvp ended" "$log" || true)
  if [[ -n $ended ]]; then
    tail -5 "$log"
    failed="$failed, $corner: ${ended#bist $corner: } (limit $timeout s)"
  elif [[ $annotation -ne 0 ]]; then
    grep -m 5 -E "SDF (ERROR|WARNING)|VPI error|NULL handle" "$log"
    failed="$failed, $corner: $annotation annotation messages"
  elif ! grep -q "^bist $corner: tdo [0-9.]*[1-9][0-9.]* ns" "$log"; then
    failed="$failed, $corner: no delay seen on tap_tdo, so the SDF did not take"
  elif ! grep -q "^bist $corner: status [0-9a-f]\{4\} after" "$log"; then
    tail -5 "$log"
    failed="$failed, $corner: no status read, or one with unknown bits"
  elif [[ -z $verdict ]]; then
    tail -5 "$log"
    failed="$failed, $corner: no result"
  elif [[ $verdict != "bist $corner: PASS" ]]; then
    failed="$failed, $corner: ${verdict#bist $corner: FAIL, }"
  fi
  echo "${verdict:-bist $corner: no result}"
done

[[ -z $failed ]] || fail "${failed#, }"
echo "bist netlist: PASS ($corners, core period $period ns)"
