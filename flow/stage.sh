#!/bin/bash
# Content-hashed stage runner
set -eo pipefail
name=$1
output=$2
inputs=$3
shift 3

# Hash the inputs' contents and paths relative to the checkout, the environment of the flow and
# the command, so that a checkout in another folder finds its stages up to date
stamp=build/$name/inputs.sha256
mkdir -p "build/$name"
current=$( {
  for input in $inputs; do
    echo "$(sha256sum <"$input" | cut -d' ' -f1) $(realpath -s --relative-to=. "$input")"
  done
  env | grep -E '^(NUM_CORES|FLOW_HOME|PDK_ROOT)=' | sort
  echo "$@"
} | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged and whose output exists
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$current" ]; then
  echo "== $name is up to date"
  exit 0
fi

# Record the hash only after a successful run
rm -f "$stamp"
echo "== $name: $*"
start=$(date +%s)
"$@" 2>&1 | tee "build/$name/$name.log"
if [ ! -f "$output" ]; then
  echo "== $name wrote no $output"
  exit 1
fi
echo "$current" >"$stamp"
echo "== $name done in $(( $(date +%s) - start )) s"
