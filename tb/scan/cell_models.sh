#!/usr/bin/env bash
# Cell models for gate-level runs
set -u

if [ $# -ne 1 ]; then
  echo "usage: tb/scan/cell_models.sh OUT_DIR"
  exit 2
fi
out=$1
cell_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
if [ -z "${FLOW_HOME:-}" ] || ! ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v >/dev/null 2>&1; then
  echo "missing: cell models in \$FLOW_HOME/platforms/asap7/verilog/stdcell"
  exit 1
fi

# Copy the RVT models once for each threshold flavour, with the module names changed,
# because the kit ships no LVT or SLVT models. The UDPs are guarded by defines and are compiled once.
# Every flop and latch output gets 10 ps of delay, because with a zero-delay clock tree a flop
# behind more clock buffers would otherwise take its neighbour's new value and skip a stage.
rm -rf "$out"
mkdir -p "$out"
for file in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
  name=$(basename "$file")
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\([[:space:]]*buf\) (\(QN\{0,1\}\), \(int_fwire_IQN\{0,1\}\));/\1 #(0.01) (\2, \3);/' \
        "$file" > "$out/${name/_RVT_/_${flavour}VT_}"
  done
done

# check that the delay went in
delayed=$(cat "$out"/*_SEQ_RVT_*.v | grep -c 'buf #(0.01)')
if [ "$delayed" -eq 0 ]; then
  echo "no flop output found to delay in the cell models"
  exit 1
fi
echo "cell models: $(ls "$out" | wc -l) files in $out, $delayed flop and latch outputs delayed in each flavour"
