#!/bin/sh
# Rewrite a stamp file only when the content of its inputs changes, so make
# redoes a stage on a changed input and not on a newer date.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
for input in "$@"; do
    if [ -f "$input" ]; then
        sha256sum "$input"
    else
        echo "missing $input"
    fi
done > "$new"
env | grep '^STAGE_' | sort >> "$new" || true
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
else
    mv "$new" "$stamp"
fi
