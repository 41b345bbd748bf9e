#!/usr/bin/env bash
# Hand-off view manifest

set -euo pipefail

views=$1
source=$2
run=$3
shift 3

# Name the commit, marked when the checkout has changes
commit=$(git rev-parse --short=12 HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi

# Checksum the database and every view
echo "views: checksumming $# views of $source"
{
  echo "Kastelruth-RTE hand-off views, listed by scripts/views_manifest.sh"
  echo ""
  echo "commit    $commit"
  echo "run       $run"
  echo "database  $source/rte.odb"
  echo "          sha256 $(sha256sum "$source/rte.odb" | cut -d' ' -f1)"
  echo ""
  printf "%-18s %12s  %s\n" file bytes sha256
  for file in "$@"; do
    [ -s "$views/$file" ] || { echo "views: $views/$file is missing or empty" >&2; exit 1; }
    printf "%-18s %12d  %s\n" "$file" "$(stat -c %s "$views/$file")" "$(sha256sum "$views/$file" | cut -d' ' -f1)"
  done
} > "$views/views.txt.new"
mv "$views/views.txt.new" "$views/views.txt"
cat "$views/views.txt"
