#!/bin/bash
# One run of a Murphi model for make model, judged against its expected result
set -u

OUT=build/model
SECONDS_LIMIT=${MODEL_SECONDS:-300}
mkdir -p "$OUT"

# mode is run (input names a model) or replay (input is a testbench case file),
# and expected is "pass" or the message of the check that the settings break
mode=$1
name=$2
input=$3
expected=$4
shift 4
base="$OUT/$name"

# replayed cases use instrument 0, the bid side and ticks 100 to 111
replay_functions() {
  awk -v length_file="$base.length" '
    function emit(operation, tick, kind, reveal) {
      operations[count] = operation; ticks[count] = tick; kinds[count] = kind; reveals[count] = reveal
      count++
    }
    function idle(cycles,    i) {
      for (i = 0; i < cycles; i++) emit("false", 0, "ADD", "false")
    }
    function table(function_name, type, values,    i) {
      printf "function %s(index: script_index_t): %s;\nbegin\n  switch index\n", function_name, type
      for (i = 0; i < count; i++) printf "  case %d: return %s;\n", i, values[i]
      printf "  else return %s;\n  end;\nend;\n\n", values[0]
    }
    function fail(text) {
      print FILENAME ":" FNR ": " text > "/dev/stderr"
      failed = 1
      exit 1
    }
    BEGIN { count = 0 }
    /^[ \t]*(#|$)/ { next }
    $1 == "case" { next }
    $1 == "config" || $1 == "drain" { idle(8); next }
    $1 == "idle" { idle($2); next }
    $1 == "add" {
      if ($3 != 0 || $4 != "bid") { idle(1); next }
      if ($5 < 100 || $5 > 111) fail("tick outside 100 to 111")
      tick_of[$2] = $5 - 100
      emit("true", $5 - 100, "ADD", "false")
      next
    }
    $1 == "delete" {
      if (!($2 in tick_of)) { idle(1); next }
      emit("true", tick_of[$2], "DELETE", "false")
      delete tick_of[$2]
      next
    }
    # the record of a reveal shows the bid levels once every operation ahead has updated them
    $1 == "reveal" { idle(1); emit("false", 0, "ADD", "true"); next }
    # clear deletes the live orders of the instrument in reference order
    $1 == "clear" {
      if ($2 != 0) next
      live = 0
      for (reference in tick_of) order[live++] = reference + 0
      for (i = 0; i < live; i++)
        for (j = i + 1; j < live; j++)
          if (order[j] < order[i]) { swap = order[i]; order[i] = order[j]; order[j] = swap }
      for (i = 0; i < live; i++) {
        emit("true", tick_of[order[i]], "DELETE", "false")
        delete tick_of[order[i]]
      }
      next
    }
    { fail("no replay for \"" $1 "\"") }
    END {
      if (failed) exit 1
      if (count == 0) { print "empty case" > "/dev/stderr"; exit 1 }
      print "-- replayed case"
      table("ScriptOperation", "boolean", operations)
      table("ScriptTick", "tick_t", ticks)
      table("ScriptKind", "kind_t", kinds)
      table("ScriptReveal", "boolean", reveals)
      print "-- end of replayed case"
      print count > length_file
    }' "$1"
}

# model source
case $mode in
  run)
    cp "model/$input.m" "$base.m"
    threads=4
    [ "$expected" = pass ] || threads=1
    ;;
  replay)
    replay_functions "$input" > "$base.script" || { echo "$name: case file not replayable"; exit 1; }
    # a single replayed path can't hit the covers, so they are left out
    awk -v script="$base.script" '
      /^-- replayed case/ { while ((getline line < script) > 0) print line; skipping = 1; next }
      /^-- end of replayed case/ { skipping = 0; next }
      skipping { next }
      /^[ \t]*cover "/ { covering = 1 }
      covering { if ($0 ~ /;[ \t]*$/) covering = 0; next }
      { print }' model/slice_pipe.m > "$base.m"
    set -- "$@" "SCRIPT_LENGTH=$(cat "$base.length")" REVEAL_CHECKS_ONLY=true
    threads=1
    ;;
  *)
    echo "unknown mode $mode"
    exit 1
    ;;
esac

# constants
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$base.m"; then
    echo "$name: the model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$base.m"
done

# verifier
if ! rumur --threads $threads --deadlock-detection stuck --output "$base.c" "$base.m" > "$base.rumur.log" 2>&1; then
  echo "$name: rumur failed, see $base.rumur.log"
  exit 1
fi
if ! cc -O2 -mcx16 -o "$base.verifier" "$base.c" -lpthread > "$base.cc.log" 2>&1; then
  echo "$name: the verifier does not compile, see $base.cc.log"
  exit 1
fi

start=$(date +%s)
timeout $SECONDS_LIMIT "$base.verifier" > "$base.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$base.log")
finding=$(grep -m1 -E 'Assertion failed|invariant .* failed|^[[:space:]]*error|deadlock|not hit|infinite loop' "$base.log" | sed 's/^[[:space:]]*//')

# verdict
if [ $status -eq 124 ]; then
  verdict="FAIL (no result within $SECONDS_LIMIT s)"
elif [ "$expected" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$base.log"; then
    verdict=pass
  else
    verdict="FAIL ($finding)"
  fi
elif [ $status -eq 1 ] && grep -q "$expected" "$base.log" && [ "$finding" = "${finding%not hit}" ]; then
  verdict="fails as expected"
else
  verdict="FAIL (expected \"$expected\", got \"${finding:-no error}\")"
fi

# operations of a counterexample, one a line
if grep -q '^Rule ' "$base.log"; then
  sed -n 's/^Rule "\([a-z]*\)"\(.*\) fired\.$/\1\2/p' "$base.log" | sed 's/, / /g; s/: /=/g' > "$base.trace"
fi

printf '%-44s %-24s %10s states %5s s\n' "$name" "$verdict" "${states:-?}" "$elapsed" | tee -a "$OUT/summary.txt"
[ "${verdict%% *}" != FAIL ]
