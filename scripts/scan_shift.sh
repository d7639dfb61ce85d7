#!/bin/sh
# usage: scripts/scan_shift.sh [database], the database defaults to build/flow/final.odb
set -u
cd "$(dirname "$0")/.." || exit 1

database=${1:-build/flow/final.odb}
out=build/scripts/scan
kit_lib=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
chain_count=16

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

[ -f "$database" ] || fail "$database not found"
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
mkdir -p "$out"
rm -f "$out/netlist.v" "$out/chains.txt" "$out/cells.v" "$out/bench.vvp" "$out/run.log"

# netlist and chain order from the database
cat > "$out/chains.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/netlist.v

# Every scan flop stores SI and drives QN, so it inverts once. Buffers and
# inverters that repair put on a chain are followed, and inverters counted.
proc next_stage {net port_name depth} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            lappend found [list port $bterm 0]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst 1]
        } elseif {$depth < 16 && [[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
            set inverts [expr {$kind in {INV CKINV}}]
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                foreach stage [next_stage [$output getNet] $port_name [expr {$depth + 1}]] {
                    lset stage 2 [expr {[lindex $stage 2] ^ $inverts}]
                    lappend found $stage
                }
            }
        }
    }
    return $found
}

set report [open $::env(SCAN_OUT)/chains.txt w]
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan_in\[$index\] is not connected"
    }
    set net [$input getNet]
    set length 0
    set parity 0
    set seen {}
    while {1} {
        set stages [next_stage $net "scan_out\[$index\]" 0]
        set flops [lsearch -all -inline -index 0 $stages flop]
        if {[llength $flops] > 1} {
            error "chain $index branches after $length flops"
        }
        if {[llength $flops] == 1} {
            lassign [lindex $flops 0] - inst inverts
            if {[dict exists $seen [$inst getName]]} {
                error "chain $index loops at [$inst getName]"
            }
            dict set seen [$inst getName] 1
            incr length
            set parity [expr {$parity ^ $inverts}]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "chain $index ends at [$inst getName] with QN open"
            }
            continue
        }
        set ports [lsearch -all -inline -index 0 $stages port]
        if {[llength $ports] != 1} {
            error "chain $index does not reach scan_out\[$index\] after $length flops"
        }
        set parity [expr {$parity ^ [lindex $ports 0 2]}]
        break
    }
    puts $report "$index $length $parity"
}
close $report
EOF
SCAN_DB=$database SCAN_OUT=$out SCAN_CHAINS=$chain_count \
  openroad -exit -no_init "$out/chains.tcl" > "$out/chains.log" 2>&1 \
  || { grep -m 3 -i "error" "$out/chains.log"; fail "no netlist or chain order from $database, see $out/chains.log"; }
[ "$(wc -l < "$out/chains.txt")" -eq "$chain_count" ] || fail "$out/chains.txt does not list $chain_count chains"

plusargs=""
while read -r index length parity; do
  [ "$length" -gt 0 ] || fail "chain $index has length 0"
  plusargs="$plusargs +length_$index=$length +parity_$index=$parity"
done < "$out/chains.txt"

# cell functions from the kit's liberty, the clock gate from the bench models
# because its liberty gives a statetable that yosys does not read
liberty=""
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT SLVT; do
    file=$(ls "$kit_lib"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$file" ] || fail "no $group $flavour liberty in $kit_lib"
    liberty="$liberty read_liberty -ignore_miss_func $file;"
  done
done
yosys -q -l "$out/cells.log" -p "$liberty write_verilog -noattr $out/cells.v" > /dev/null 2>&1 \
  || fail "no cell models, see $out/cells.log"

models="tb/models/ICGx1_ASAP7_75t_L.sv tb/models/ICGx4_ASAP7_75t_L.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_128x64.sv"
for master in $(grep -o '^ *[A-Za-z0-9_]*_ASAP7_75t_S*L ' "$out/netlist.v" | sort -u); do
  grep -q "^module $master(" "$out/cells.v" || [ -f "tb/models/$master.sv" ] \
    || fail "no model for $master"
done

if ! iverilog -g2012 -s scan_shift_tb -o "$out/bench.vvp" "$out/cells.v" $models "$out/netlist.v" \
    tb/scan/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  head -5 "$out/build.log"
  fail "the bench does not build, see $out/build.log"
fi

timeout 1800 vvp -n "$out/bench.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
[ "$status" -ne 124 ] || fail "no verdict within 1800 s, see $out/run.log"
grep "^chain" "$out/run.log"
verdict=$(grep "^SCAN SHIFT" "$out/run.log" | tail -n 1)
case "$verdict" in
  "SCAN SHIFT PASS"*) echo "$verdict" ;;
  "SCAN SHIFT FAIL: "*) fail "${verdict#SCAN SHIFT FAIL: }, see $out/run.log" ;;
  *) fail "the bench gave no verdict, see $out/run.log" ;;
esac
