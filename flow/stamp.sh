#!/bin/sh
# Rewrites a stage's stamp only when the content of its inputs or settings
# changed. Paths are written from the project's root, so that a checkout in
# another folder keeps its stamps.
out=$1
shift
for arg in "$@"; do
  if [ -f "$arg" ]; then
    sha256sum "$arg" | sed "s|  $PWD/|  |"
  else
    echo "$arg"
  fi
done > "$out.new"
if cmp -s "$out.new" "$out"; then
  rm "$out.new"
else
  mv "$out.new" "$out"
fi
