#!/bin/bash
set -euo pipefail

# FOLDERS
# Each check runs in a real folder beside the netlist, with its inputs one folder below, because the
# checker refuses a path through the build link.
folder=$(cd "$(dirname "$NETLIST")" && pwd -P)/eqcheck
sources=$SYNTH_DIR/sources
rm -rf "$folder"
mkdir -p "$folder"

liberty=$(echo $LIBS | sed "s/[^ ][^ ]*/'&'/g; s/ /, /g")
lib_options=()
for lib in $LIBS; do
    lib_options+=(--lib "$lib")
done
parameters=()
if [ -n "$PATHS" ]; then
    parameters=(-G "PATHS=$PATHS")
fi

# JOBS
# An x, an undriven net or a full or parallel case of the RTL may take any value in the netlist.
write_job() {
    local job=$1 top=$2 clocks=$3 constants=$4 ignored=$5
    local golden_x=free
    if grep -E '^(x|undriven|full_case|parallel_case) ' "$job/in/reference.findings"; then
        golden_x=dont_care
    fi
    {
        echo "input_paths:"
        echo "  - ['in/reference.v', 'in/reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$liberty]"
        echo "mode: replace"
        echo "golden_x: $golden_x"
        echo "coarse_cells: true"
        echo "clock: [$clocks]"
        echo "control_rule: off"
        if [ -n "$constants" ]; then
            echo "constants: {$constants}"
        fi
        if [ -n "$ignored" ]; then
            echo "ignored_cells: [$ignored]"
        fi
        if [ -d "$job/in/stages" ]; then
            echo "hints: ['in/stages']"
        fi
        echo "threads: $THREADS"
        echo "budget_wall_s: 3600"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
    } > "$job/job.yaml"
}

run_job() {
    echo "equivalence: $1"
    (cd "$1" && "$EQUIVALENCE" --config job.yaml)
}

# CLOCK WRAPPERS
# Synthesis reads kit cells in place of the behavioural clock buffer and clock mux, which only the clock
# unit instantiates. Its netlist is proved equal to the clock unit with either form of the wrappers, so
# that the proof of the whole design against the RTL with kit cells also covers the behavioural RTL.
unit=$folder/clock_unit
mkdir -p "$unit"
unit_common=(rtl/huasco_pkg.sv rtl/clock_unit.sv rtl/sync_2ff.sv)
unit_rtl=("${unit_common[@]/#/$sources/}" "$sources/rtl/clock_buffer.sv" "$sources/rtl/clock_mux.sv")
unit_cells=("${unit_common[@]/#/$sources/}" "$sources/flow/cells/clock_buffer.sv" "$sources/flow/cells/clock_mux.sv")
dont_use=()
for pattern in $DONT_USE; do
    dont_use+=(--dont-use "$pattern")
done
"$SYNTHESIS" --top clock_unit "${lib_options[@]}" "${dont_use[@]}" --same-polarity --registers keep \
    --period 1000 --threads "$THREADS" -o "$unit/netlist.v" "${unit_cells[@]}"

for form in rtl cells; do
    job=$folder/clock_unit_$form
    mkdir -p "$job/in"
    cp "$unit/netlist.v" "$job/in/netlist.v"
    files=unit_$form[@]
    "$SYNTHESIS" ref --top clock_unit "${lib_options[@]}" --findings "$job/in/reference.findings" \
        -o "$job/in/reference.v" "${!files}"
    write_job "$job" clock_unit "'core_clk', 'hclk', 'scan_clk'" "" ""
    run_job "$job"
done

# DESIGN
# Once layout has put in scan flops, scan_en is held at 0 and scan_out is compared in neither design.
# Tap, filler and decap cells have no logic and are left out.
job=$folder/design
mkdir -p "$job/in"
cp "$NETLIST" "$job/in/netlist.v"
cp -r "$SYNTH_DIR/stages" "$job/in/stages"
constants=""
if grep -q 'SDF[HL]x' "$NETLIST"; then
    constants="scan_en: 0"
    synth_files=()
    for file in $SYNTH_FILES; do
        synth_files+=("$sources/$file")
    done
    "$SYNTHESIS" ref --top "$TOP" "${parameters[@]}" "${lib_options[@]}" --remove-port scan_out \
        --findings "$job/in/reference.findings" -o "$job/in/reference.v" "${synth_files[@]}"
    TOP=$TOP perl -0pi -e '
        s{(module\s+\Q$ENV{TOP}\E\s*\()([^;]*?)(\)\s*;)}{
            my ($head, $ports, $tail) = ($1, $2, $3);
            $ports =~ s/\bscan_out\b\s*,?//;
            $ports =~ s/,\s*\z//;
            "$head$ports$tail"
        }se;
        s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/;
    ' "$job/in/netlist.v"
else
    cp "$SYNTH_DIR/reference.v" "$SYNTH_DIR/reference.v.boxes" "$SYNTH_DIR/reference.findings" "$job/in/"
fi
ignored=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$NETLIST" | sort -u | sed "s/^\s*//; s/.*/'&'/" | paste -sd, - | sed 's/,/, /g' || true)
write_job "$job" "$TOP" "'core_clk', 'hclk', 'scan_clk'" "$constants" "$ignored"
run_job "$job"
