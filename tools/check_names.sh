#!/usr/bin/env bash
# The team's four tools are named only in tools/: every other committed file speaks of
# synthesis, the layout tool, the simulator or the equivalence checker. Lists each file outside
# tools/ that names one of them, and fails if there is one; fails too if git cannot list the files.
set -uo pipefail
cd "$(dirname "$0")/.."
files=$(git ls-files -- . ':!tools') || { echo "check_names: git cannot list the files"; exit 1; }
[ -n "$files" ] || { echo "check_names: no files listed"; exit 1; }
hits=$(printf '%s\n' "$files" | while read -r file; do
  [ -f "$file" ] && grep -I -l -i -E 'gatesyn|laypnr|poppy|eqcheck' -- "$file"
done)
if [ -n "$hits" ]; then
  echo "check_names: the team's tools are named outside tools/ in:"
  printf '  %s\n' $hits
  exit 1
fi
echo "check_names: $(printf '%s\n' "$files" | wc -l) files outside tools/ name none of the team's tools"
