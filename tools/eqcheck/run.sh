#!/bin/sh
# Usage: tools/eqcheck/run.sh TOP NETLIST SYNTH_DIR WORK_DIR CLOCK..
# NETLIST is a Verilog netlist or a placed DEF. Run from the repository root.
set -eu

top=$1
netlist=$2
synth_dir=$3
work_dir=$4
shift 4
clocks=$*
kit=$FLOW_HOME/platforms/asap7
budget=${EQCHECK_BUDGET_S:-3600}

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with everything it reads in in/.
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
work=$(readlink -f "$work_dir")

# REFERENCE
# The scan outputs are tied low in the RTL and carry the chains in a scanned
# netlist, so both sides drop them.
gatesyn ref $(cat "$synth_dir/reference.args") --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v"

# NETLIST
case $netlist in
  *.def)
    cat > "$work/in/def_to_verilog.tcl" <<TCL
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $kit/lef/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
foreach lef [glob $kit/lef/fakeram*.lef $kit/lef/fakeregfile*.lef] { read_lef \$lef }
read_def $netlist
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER* DECAP*} $work/in/placed.v
TCL
    laypnr -no_init -exit "$work/in/def_to_verilog.tcl"
    tclsh tools/eqcheck/drop_ports.tcl "$work/in/placed.v" "$work/in/netlist.v" "$top" scan_out
    ;;
  *)
    tclsh tools/eqcheck/drop_ports.tcl "$netlist" "$work/in/netlist.v" "$top" scan_out
    ;;
esac
cp -r "$synth_dir/hints" "$work/in/hints"

# JOB
# An x that the RTL writes, or a case it leaves open, may take any value in
# the netlist, so the reference's x is then a don't-care.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi
liberty=$(grep -A1 -x -- --lib "$synth_dir/reference.args" | grep -v -x -e --lib -e -- | xargs readlink -f | sed "s/.*/'&'/" | paste -sd, -)
clock_list=$(for clock in $clocks; do printf "'%s'\n" "$clock"; done | paste -sd, -)
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clock_list|" -e "s|@BUDGET@|$budget|" -e "s|@GOLDEN_X@|$golden_x|" \
  tools/eqcheck/job.yaml > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
