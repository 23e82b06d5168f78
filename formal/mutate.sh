#!/bin/sh
# mutate.sh SOURCE MODULE EXPRESSION OUTPUT
# Writes OUTPUT, a copy of the RTL file SOURCE whose module MODULE is renamed
# MODULE_mutant and whose lines are changed by the sed EXPRESSION. Exactly one
# line besides the module line must change, or the copy is refused.
set -eu
source=$1
module=$2
expression=$3
output=$4
mkdir -p "$(dirname "$output")"
sed -e "s/^module $module\\b/module ${module}_mutant/" -e "$expression" "$source" > "$output.new"
changed=$(diff "$source" "$output.new" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "mutate.sh: '$expression' changes $((changed - 1)) lines of $source besides the module line, not 1" >&2
  rm -f "$output.new"
  exit 1
fi
mv "$output.new" "$output"
diff "$source" "$output" | grep '^[<>]' | sed "s|^|$output: |"
