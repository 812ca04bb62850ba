#!/bin/sh
# Maps the ECO region onto the spare kinds: gatesyn with every other cell of
# the given Liberty files set dont-use, built for area with no port buffers.
# Usage: tools/spare_map.sh REGION.v MAPPED.v KINDS LIB...
set -eu
region=$1
mapped=$2
kinds=$3
shift 3
libs=""
dont_use=""
for lib in "$@"; do
    libs="$libs --lib $lib"
    case $lib in *.gz) reader="gzip -dc" ;; *) reader=cat ;; esac
    for cell in $($reader "$lib" | sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}[[:space:]]*).*/\1/p'); do
        case " $kinds " in *" $cell "*) ;; *) dont_use="$dont_use --dont-use $cell" ;; esac
    done
done
# shellcheck disable=SC2086
gatesyn --top eco_region $libs $dont_use --goal area --no-port-buffers -o "$mapped" "$region"
