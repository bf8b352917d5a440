#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist, or of a database
# that is written out as one. Usage: scripts/scan_shift.sh NETLIST.v|DATABASE.odb
set -euo pipefail
cd "$(dirname "$0")/.."

input=${1:-}
build=${SCAN_SHIFT_WORK:-build/checks/scan_shift}
models=$build/models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

# TOOLS AND INPUTS
[ -n "$input" ] || fail "no netlist or database given"
[ -r "$input" ] || fail "can't read $input"
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus ${version:-unknown} found, 13 or later is needed"
[ -d "$kit/stdcell" ] || fail "no kit models in $kit"
mkdir -p "$models"

# NETLIST
netlist=$input
case $input in
    *.odb)
        command -v openroad >/dev/null || fail "openroad is not installed"
        netlist=$build/netlist.v
        rm -f "$netlist"
        printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' "$input" "$netlist" > "$build/write_netlist.tcl"
        openroad -exit -no_splash -threads 2 "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 \
            || fail "could not write a netlist from $input, see $build/write_netlist.log"
        ;;
    *.v) ;;
    *) fail "$input is neither a .v netlist nor an .odb" ;;
esac
flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
[ "$flops" -gt 0 ] || fail "no scan flip-flops in $netlist"

# KIT MODELS
# The kit ships RVT models only, so each is copied under the LVT and SLVT names too.
# Flip-flop outputs get 10 ps, since with zero delays a register behind a deeper
# clock buffer would take its neighbour's new value in the same shift.
for file in "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v; do
    [ -r "$file" ] || fail "missing kit model $file"
    for flavour in R L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' \
            "$file" > "$models/$(basename "$file" .v)_$flavour.v"
    done
done
grep -q 'buf #0.01 (QN, ' "$models"/asap7sc7p5t_SEQ_*_L.v || fail "could not delay the flip-flop models"

# The SRAMs take no part in shifting and see random inputs then, so they stand as
# stubs that read zero.
for width in 64 128; do
    cat > "$models/fakeram_256x$width.v" <<END
module fakeram_256x$width (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [$((width - 1)):0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [$((width - 1)):0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 0;
endmodule
END
done

# BUILD AND RUN
if ! iverilog -g2012 -s scan_shift_tb -o "$build/scan_shift.vvp" \
    tests/scan_shift_tb.sv "$netlist" "$models"/*.v > "$build/compile.log" 2>&1; then
    grep -vE 'sorry:|warning:' "$build/compile.log" | head -20
    fail "the bench did not compile, see $build/compile.log"
fi

# No chain can be longer than all scan flip-flops together.
vvp -n "$build/scan_shift.vvp" +most_length=$flops > "$build/shift.log" 2>&1 || true
grep -E '^(CHAIN|LANE|FIGURE)' "$build/shift.log" || true
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build/shift.log" | tail -1 || true)
in_chains=$(sed -n 's/^FIGURE scan_flops_in_chains \([0-9]*\)$/\1/p' "$build/shift.log")

echo "FIGURE scan_flops $flops"
[ "$verdict" = "SCAN PASS" ] || fail "${verdict:-no verdict from the bench}, see $build/shift.log"
[ "$in_chains" = "$flops" ] || fail "the chains hold ${in_chains:-no} of the $flops scan flip-flops"
echo "PASS scan_shift"
