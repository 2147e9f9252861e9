#!/bin/sh
# Content stamp of a stage's inputs

stamp=$1
shift
sums=$(sha256sum "$@") || exit 1
digest=$(echo "$sums" | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
