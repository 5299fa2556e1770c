#!/usr/bin/env bash
# stamp.sh STAMP [TEXT...] -- [FILE...]
# Rewrites STAMP only when the text or the content of a file has changed, so
# make reruns a stage on new content and never on new dates alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "$1"
    shift
  done
  [ $# -gt 0 ] && shift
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

if cmp -s "$stamp.tmp" "$stamp"; then
  rm -f "$stamp.tmp"
else
  mv "$stamp.tmp" "$stamp"
fi
