#!/bin/sh
# Model-check the protocol models: scripts/model.sh [MODEL [NAME=value ...]]
#
# Without arguments every configuration below runs. With arguments one model
# runs with its constants overridden, which is how a fix is switched off to
# see its counterexample (scripts/model.sh messages FIX_VICTIM=false).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
limit=300
threads=4
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v $tool >/dev/null 2>&1; then
    echo "model: $tool not found (Debian package rumur, and a C compiler)"
    exit 1
  fi
done

# check NAME MODEL DEADLOCK [CONST=value ...]
check() {
  name=$1
  model=$2
  deadlock=$3
  shift 3

  source_file=$out/$name.m
  cp "$root/model/murphi/$model.m" "$source_file"
  for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source_file"; then
      echo "model: $model has no constant $constant"
      return 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
  done

  if ! rumur --deadlock-detection "$deadlock" --threads $threads \
       --output "$out/$name.c" "$source_file" >"$out/$name.rumur.log" 2>&1; then
    echo "model: $name does not translate, see $out/$name.rumur.log"
    return 1
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "model: $name does not compile, see $out/$name.cc.log"
    return 1
  fi

  start=$(date +%s)
  timeout $limit "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "model: $name FAIL, not finished in $limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    reason=$(grep -A2 "error trace for" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    echo "model: $name FAIL ($reason), trace in $out/$name.log"
    return 1
  fi
  echo "model: $name pass, $states, $seconds s"
  return 0
}

failed=0
if [ $# -gt 0 ]; then
  model=$1
  shift
  case $model in
    messages) deadlock=stuck ;;
    pipeline) deadlock=stuttering ;;
    *) echo "model: unknown model $model (messages, pipeline)"; exit 1 ;;
  esac
  name=$model
  if [ $# -gt 0 ]; then
    name=$model-$(echo "$*" | tr ' =' '-_')
  fi
  check "$name" lzs_$model $deadlock "$@" || failed=1
else
  check messages lzs_messages stuck || failed=1
  check pipeline lzs_pipeline stuttering || failed=1
  check pipeline-long lzs_pipeline stuttering JOBS=4 BAD_JOBS=0 EXTRA_JOBS=0 AXI_ERRORS=0 RESETS=0 || failed=1
fi

if [ $failed -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
