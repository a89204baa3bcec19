#!/bin/sh
# ----------------------------------------------------------------------------
# stage_key.sh    rewrite a stage key only when its inputs change
# ----------------------------------------------------------------------------
# Usage: stage_key.sh KEY INPUT...
# Each INPUT that is a file counts by its content, any other word as text.
# The key keeps its date while the inputs stay the same, so make restarts a
# flow at the first stage whose inputs really changed.

key=$1
shift
mkdir -p "$(dirname "$key")"

for input in "$@"; do
    if [ -f "$input" ]; then
        printf '%s  %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
    else
        printf 'text  %s\n' "$input"
    fi
done > "$key.new"

if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv "$key.new" "$key"
    echo "stage key changed: $key"
fi
