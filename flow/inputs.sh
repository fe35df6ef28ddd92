#!/bin/sh
# Record the content hash of a stage's inputs
# The stamp is rewritten only when a hash changes, so make reruns a stage on new content and never on a new date.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
sha256sum "$@" > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "inputs changed: $stamp"
fi
