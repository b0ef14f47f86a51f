#!/bin/sh
# stage.sh STAMPS NAME PREVIOUS INPUT... -- COMMAND...
# Runs COMMAND unless the key of its inputs equals the one stored at its last success.
# The key covers the previous stage's key, the contents of the inputs and STAGE_VARIABLES.
set -eu

stamps=$1
name=$2
previous=$3
shift 3

inputs=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
if [ "$#" -eq 0 ]; then
    echo "stage.sh: no command for $name" >&2
    exit 2
fi
shift

mkdir -p "$stamps"
if [ "$previous" != "-" ] && [ ! -f "$stamps/$previous.key" ]; then
    echo "stage.sh: $previous has not been built" >&2
    exit 2
fi

key=$({
    if [ "$previous" != "-" ]; then cat "$stamps/$previous.key"; fi
    echo "${STAGE_VARIABLES:-}"
    if [ -n "$inputs" ]; then sha256sum $inputs; fi
} | sha256sum | cut -d' ' -f1)

if [ -f "$stamps/$name.key" ] && [ "$(cat "$stamps/$name.key")" = "$key" ]; then
    echo "$name: inputs unchanged, not rebuilt"
    exit 0
fi

# under make -n the command only prints what it would do, so nothing is stamped: MAKEFLAGS then starts
# with the single-letter flags, n among them (a stage once got the key of a dry run)
case "${MAKEFLAGS:-}" in
    -* | " "* | "") ;;
    *)
        case "${MAKEFLAGS%% *}" in
            *n*)
                "$@"
                exit 0
                ;;
        esac
        ;;
esac

rm -f "$stamps/$name.key"
"$@"
echo "$key" > "$stamps/$name.key"
