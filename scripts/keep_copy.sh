#!/bin/sh
# Copies FROM to TO only when their content differs, so that TO keeps its date
cmp -s "$1" "$2" && exit 0
mkdir -p "$(dirname "$2")" && cp "$1" "$2.part" && mv "$2.part" "$2" && echo "input changed: $1"
