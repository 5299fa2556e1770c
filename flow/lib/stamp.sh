#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "$1"
    shift
  done
  if [ $# -gt 0 ]; then
    shift
  fi
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: $file is missing" >&2
      exit 1
    fi
  done
  if [ $# -gt 0 ]; then
    sha256sum "$@"
  fi
} > "$stamp.tmp"

# The stamp is rewritten only when the text or a file's content has changed,
# so make reruns a stage on new content and never on new dates alone.
if cmp -s "$stamp.tmp" "$stamp"; then
  rm -f "$stamp.tmp"
else
  mv "$stamp.tmp" "$stamp"
fi
