#!/usr/bin/env bash
# Usage: scripts/stage.sh LEVEL STAGE, with LEVEL srpe_slice or srpe and STAGE
# synth, floorplan, place, abstract, cts, route, final, close, patch, gds,
# views, handoff, or eco, eco-gds and eco-views for the ECO revision. A stage
# reruns only when the hash of its inputs differs from the one stamped by its
# last good run.
set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

threads=4
route_threads=8
# The top's detailed route is the longest step of the flow and runs alone.
if [ "$level" = srpe ]; then
  route_threads=12
fi
build=build/$level
synth_work=$root/$build/synth
results=$synth_work/results/asap7/$level/base
objects=$synth_work/objects/asap7/$level/base
config=$root/flow/$level/config.mk
# The platform sets its own list, so DFFHQx4, which has no scan twin, is
# barred here on make's command line.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# The flow's synthesis rule names two targets, and under a parallel make it
# runs twice at once into the same files, so it always runs serially.
orfs() {
  make -j1 -s --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$synth_work" \
    NUM_CORES=$threads DONT_USE_CELLS="$dont_use" "$@"
}

orfs_value() {
  orfs "print-$1" | sed -n "s/^$1: //p"
}

sdc=$(orfs_value SDC_FILE)
macros="$(orfs_value ADDITIONAL_LIBS) $(orfs_value ADDITIONAL_LEFS)"
# A hardened block's views and layout, where the level has one. The top is
# built and closed on the routed block's views, and its layout and sign-off
# take those of the closed block.
views=""
handoff=""
gds_inputs=""
# The top's closed layout is patched once more on its extracted wires, by
# threshold voltage swaps that keep every cell and wire in place.
layout=close
if [ "$level" = srpe ]; then
  layout=patch
  views="build/srpe_slice/views/srpe_slice.lef build/srpe_slice/views/srpe_slice.lib build/srpe_slice/views/srpe_slice_fast.lib"
  handoff="build/srpe_slice/handoff/srpe_slice.lef build/srpe_slice/handoff/srpe_slice.lib build/srpe_slice/handoff/srpe_slice_fast.lib"
  gds_inputs="build/srpe_slice/close.gds"
fi
# The ECO starts from the level's signed-off layout. At the top it is timed on
# the ECO slice's views and streamed with the ECO slice's GDS.
eco_threads=8
eco_sdcs="flow/constraints/${level}_eco.sdc flow/constraints/${level}_shift_eco.sdc"
eco_views=""
eco_gds_inputs=""
if [ "$level" = srpe ]; then
  eco_views="build/srpe_slice/eco/views/srpe_slice.lef build/srpe_slice/eco/views/srpe_slice.lib build/srpe_slice/eco/views/srpe_slice_fast.lib"
  eco_gds_inputs="build/srpe_slice/eco.gds $eco_views"
fi
# A level with a clock tree script of its own builds its tree with it.
tree=flow/cts.tcl
if [ -f "flow/$level/cts.tcl" ]; then
  tree=flow/$level/cts.tcl
fi
case $stage in
  synth)
    inputs="$config $sdc $(orfs_value VERILOG_FILES) $macros"
    outputs="$results/1_2_yosys.v $objects/vars.tcl"
    ;;
  floorplan)
    inputs="$results/1_2_yosys.v $objects/vars.tcl $macros $sdc flow/load.tcl flow/scan.tcl flow/$level/settings.tcl flow/$level/floorplan.tcl"
    outputs="$build/floorplan.odb"
    ;;
  place)
    inputs="$build/floorplan.odb $objects/vars.tcl $macros $sdc flow/load.tcl flow/scan.tcl flow/global_place.tcl flow/place.tcl flow/$level/settings.tcl flow/$level/chains.tcl"
    outputs="$build/place.odb"
    ;;
  cts)
    inputs="$build/place.odb $objects/vars.tcl $macros $views $sdc flow/corners.tcl $tree flow/gated_branches.tcl flow/scan.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl"
    outputs="$build/cts.odb"
    ;;
  route)
    inputs="$build/cts.odb $objects/vars.tcl $macros $views $sdc flow/corners.tcl flow/route.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl"
    outputs="$build/route.odb"
    ;;
  final)
    inputs="$build/route.odb $objects/vars.tcl $macros $views $sdc flow/corners.tcl flow/final.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl"
    outputs="$build/final.odb $build/final.def $build/final.v $build/final.spef"
    ;;
  close)
    # The slice is closed on its extracted routed layout. The top's closing
    # step starts from its global route, since it routes every net again and
    # a first detailed route of the top takes three hours.
    close_from="$build/final.odb $build/final.spef"
    close_steps=all
    if [ "$level" = srpe ]; then
      close_from="$build/route.odb"
      close_steps="edits repair"
    fi
    inputs="$close_from $objects/vars.tcl $macros $views $sdc flow/corners.tcl flow/close.tcl flow/close_edits.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl flow/$level/settings_close.tcl"
    outputs="$build/close.odb $build/close.def $build/close.v $build/close.spef"
    ;;
  patch)
    inputs="$build/close.odb $build/close.spef $objects/vars.tcl $macros $views $sdc flow/corners.tcl flow/patch.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl flow/$level/settings_close.tcl flow/$level/settings_patch.tcl"
    outputs="$build/patch.odb $build/patch.def $build/patch.v $build/patch.spef"
    ;;
  gds)
    inputs="$build/$layout.def $objects/vars.tcl $macros $handoff scripts/gds.sh $gds_inputs"
    outputs="$build/$layout.gds"
    ;;
  views)
    inputs="$build/final.odb $build/final.spef $objects/vars.tcl $macros $sdc flow/load.tcl flow/views.tcl flow/$level/settings.tcl"
    outputs="$build/views/$level.lef $build/views/$level.lib $build/views/${level}_typical.lib $build/views/${level}_fast.lib"
    ;;
  handoff)
    inputs="$build/close.odb $build/close.spef $objects/vars.tcl $macros $sdc flow/load.tcl flow/views.tcl flow/$level/settings.tcl"
    outputs="$build/handoff/$level.lef $build/handoff/$level.lib $build/handoff/${level}_typical.lib $build/handoff/${level}_fast.lib"
    ;;
  eco)
    inputs="$build/$layout.odb $build/$layout.spef $objects/vars.tcl $macros $eco_views $sdc $eco_sdcs flow/corners.tcl flow/eco.tcl flow/$level/settings.tcl flow/$level/settings_route.tcl flow/$level/settings_close.tcl flow/$level/settings_eco.tcl"
    outputs="$build/eco.odb $build/eco.def $build/eco.v $build/eco.spef $build/eco_power.v"
    ;;
  eco-gds)
    inputs="$build/eco.def $objects/vars.tcl $macros scripts/gds.sh $eco_gds_inputs"
    outputs="$build/eco.gds"
    ;;
  eco-views)
    inputs="$build/eco.odb $build/eco.spef $objects/vars.tcl $macros $sdc flow/load.tcl flow/views.tcl flow/$level/settings.tcl"
    outputs="$build/eco/views/$level.lef $build/eco/views/$level.lib $build/eco/views/${level}_typical.lib $build/eco/views/${level}_fast.lib"
    ;;
  abstract)
    inputs="$build/place.odb $objects/vars.tcl $macros $sdc flow/load.tcl flow/abstract.tcl flow/$level/settings.tcl"
    outputs="$build/$level.lef $build/$level.lib $build/${level}_typical.lib $build/${level}_fast.lib"
    ;;
  *)
    echo "unknown stage $stage" >&2
    exit 2
    ;;
esac

# A synthesis script that the level's configuration names counts as an input.
if [ "$stage" = synth ]; then
  inputs="$inputs $(orfs_value SYNTH_CANONICALIZE_TCL)"
fi

mkdir -p "$build/logs"
stamp=$build/$stage.stamp
hash=$({
  echo "$level $stage $threads $dont_use"
  case $stage in
    final) echo "detailed routing on $route_threads threads" ;;
    close) echo "detailed routing on $route_threads threads" ;;
    patch) echo "threshold voltage patch on $route_threads threads" ;;
    eco) echo "ECO routing on $eco_threads threads" ;;
  esac
  openroad -version
  yosys -V
  # The stage's own entries in this file count, the rest of it does not.
  sed -n "/^  $stage)/,/;;/p" scripts/stage.sh
  sha256sum $inputs | cut -c1-64
} | sha256sum | cut -c1-64)

current=1
for output in $outputs; do
  [ -f "$output" ] || current=0
done
if [ $current = 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$level $stage: up to date"
  exit 0
fi

rm -f "$stamp"
log=$build/logs/$stage.log
echo "$level $stage: running, log in $log"
export ORFS_VARS=$objects/vars.tcl ORFS_RESULTS=$results FLOW_BUILD=$build FLOW_LEVEL=$level
case $stage in
  synth)
    orfs clean_synth > "$log" 2>&1
    orfs synth >> "$log" 2>&1
    orfs vars >> "$log" 2>&1
    ;;
  floorplan)
    openroad -no_init -threads $threads -exit "flow/$level/floorplan.tcl" > "$log" 2>&1
    ;;
  place)
    openroad -no_init -threads $threads -exit flow/global_place.tcl > "$log" 2>&1
    openroad -no_init -threads $threads -exit flow/place.tcl >> "$log" 2>&1
    ;;
  cts)
    : > "$log"
    if [ "$level" = srpe ]; then
      # The top is carried to the routed slice views through its placed DEF.
      export FLOW_PLACE_DEF=$build/place.def
      openroad -no_init -threads $threads -exit flow/write_def.tcl >> "$log" 2>&1
    fi
    openroad -no_init -threads $threads -exit "$tree" >> "$log" 2>&1
    ;;
  route)
    openroad -no_init -threads $threads -exit flow/route.tcl > "$log" 2>&1
    ;;
  final)
    openroad -no_init -threads $route_threads -exit flow/final.tcl > "$log" 2>&1
    ;;
  close)
    : > "$log"
    for step in $close_steps; do
      FLOW_CLOSE_FROM=$(basename "${close_from%% *}" .odb) FLOW_CLOSE_STEP=$step \
        openroad -no_init -threads $route_threads -exit flow/close.tcl >> "$log" 2>&1
    done
    ;;
  patch)
    openroad -no_init -threads $route_threads -exit flow/patch.tcl > "$log" 2>&1
    ;;
  gds)
    scripts/gds.sh "$level" "$layout" > "$log" 2>&1
    ;;
  views)
    : > "$log"
    for corner in WC TC BC; do
      FLOW_CORNER=$corner openroad -no_init -threads $threads -exit flow/views.tcl >> "$log" 2>&1
    done
    ;;
  handoff)
    : > "$log"
    for corner in WC TC BC; do
      FLOW_CORNER=$corner FLOW_VIEWS_FROM=close FLOW_VIEWS_DIR=handoff openroad -no_init -threads $threads -exit flow/views.tcl >> "$log" 2>&1
    done
    ;;
  eco)
    FLOW_ECO_STEP=repair openroad -no_init -threads $eco_threads -exit flow/eco.tcl > "$log" 2>&1
    # A route step that stops on a pin without access, or whose changed nets
    # do not route clean, saves its layout and ends with status 3, and the
    # next session routes again.
    for session in 1 2 3 4; do
      status=0
      FLOW_ECO_STEP=route openroad -no_init -threads $eco_threads -exit flow/eco.tcl >> "$log" 2>&1 || status=$?
      [ $status -eq 3 ] || break
    done
    [ $status -eq 0 ]
    FLOW_ECO_STEP=swap openroad -no_init -threads $eco_threads -exit flow/eco.tcl >> "$log" 2>&1
    ;;
  eco-gds)
    scripts/gds.sh "$level" eco eco > "$log" 2>&1
    ;;
  eco-views)
    : > "$log"
    for corner in WC TC BC; do
      FLOW_CORNER=$corner FLOW_VIEWS_FROM=eco FLOW_VIEWS_DIR=eco/views openroad -no_init -threads $threads -exit flow/views.tcl >> "$log" 2>&1
    done
    ;;
  abstract)
    : > "$log"
    for corner in WC TC BC; do
      FLOW_CORNER=$corner openroad -no_init -threads $threads -exit flow/abstract.tcl >> "$log" 2>&1
    done
    ;;
esac
echo "$hash" > "$stamp"
echo "$level $stage: done"
