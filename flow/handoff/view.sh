#!/bin/bash
# ONE TIMING VIEW, WRITTEN AND READ BACK
# The one writer of every Liberty view of a level: the top's flow and sign-off read the tile's views from it
# (make tile-abstract), and the hand-off gives its views and those same tile views (make handoff).
#   view.sh LEVEL MODE CORNER ODB SDC SPEF LIBERTY WORK LIBS...
# SPEF is the level's extraction at the corner, or "estimate" for a placed level (placement estimate, ideal clock).
# One openroad session writes the view at the one corner whose libraries are given (with several corners loaded,
# every view takes the slow clock-to-output); output_tables.py sets its clock-to-output tables and clock tree arcs
# from that session's measurements, and its setup and hold constraints from the margins of the read-back's flat
# session; readback.py then times the level flat again with the same libraries, SPEF and SDC and compares every arc. The script fails, and removes the view, when any step fails or an arc is off by more
# than the read-back's tolerance (specification, Tile timing views).
set -u
if [ $# -lt 9 ]; then
  echo "usage: view.sh LEVEL MODE CORNER ODB SDC SPEF LIBERTY WORK LIBS..." >&2
  exit 2
fi
level=$1 mode=$2 corner=$3 odb=$4 sdc=$5 spef=$6 liberty=$7 work=$8
shift 8
libs="$*"
openroad=${HANDOFF_OPENROAD:-openroad}
python=${HANDOFF_PYTHON:-python3}
threads=${HANDOFF_THREADS:-3}
name=${level}_${mode}_${corner}
mkdir -p "$work" "$(dirname "$liberty")"
rm -f "$liberty"

fail() {
  echo "view.sh: $name: $1" >&2
  rm -f "$liberty"
  exit 1
}

HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_ODB=$odb HANDOFF_LIBS=$libs \
  HANDOFF_SDC=$sdc HANDOFF_SPEF=$spef HANDOFF_LIBERTY=$liberty HANDOFF_TABLES=$work/$name.tables \
  "$openroad" -exit -no_splash -no_init -threads "$threads" flow/handoff/timing_view.tcl > "$work/$name.lib.log" 2>&1 \
  || { tail -20 "$work/$name.lib.log"; fail "the writing session failed, see $work/$name.lib.log"; }
grep -q "^wrote the $mode view of $level at the $corner corner" "$work/$name.lib.log" \
  || fail "the writing session did not finish, see $work/$name.lib.log"
# SETUP AND HOLD MARGINS
# The read-back's flat session measures every input's margin with the SDC's derates; they replace the view's
# constraints, which write_timing_model writes without derates.
mkdir -p "$work/measure"
HANDOFF_ODB=$odb HANDOFF_LIBS=$libs HANDOFF_SDC=$sdc HANDOFF_SPEF=$spef HANDOFF_CONSTRAINTS=$work/measure/$name.sdc \
  "$openroad" -exit -no_splash -no_init -threads "$threads" flow/handoff/readback.tcl > "$work/measure/$name.log" 2>&1 \
  || { tail -20 "$work/measure/$name.log"; fail "the measuring session failed, see $work/measure/$name.log"; }
grep -q "^READBACK DONE" "$work/measure/$name.log" || fail "the measuring session did not finish, see $work/measure/$name.log"
if grep -q "^\(Error\|\[ERROR\)" "$work/measure/$name.log"; then
  fail "the measuring session reported an error, see $work/measure/$name.log"
fi
"$python" flow/handoff/output_tables.py "$liberty" "$work/$name.tables" --constraints "$work/measure/$name.log" \
  || fail "output_tables.py failed"

HANDOFF_THREADS=$threads "$python" flow/handoff/readback.py "$liberty" --cell "$level" --library "$name" --odb "$odb" \
  --spef "$spef" --sdc "$sdc" --libs "$libs" --work "$work/readback" > "$work/$name.readback.txt"
status=$?
grep -v '^PASS' "$work/$name.readback.txt"
[ $status -eq 0 ] || fail "read-back failed, see $work/$name.readback.txt"
