#!/bin/bash
# Renew a stamp file only when the content of its inputs changed: content_stamp.sh STAMP INPUT...
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
digest=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
# Written by rename, so that levels built side by side never read a half-written stamp
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp.$$"
    mv "$stamp.$$" "$stamp"
fi
