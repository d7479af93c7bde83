#!/bin/bash
# model checker for make model, which runs outside CI
set -euo pipefail

if ! command -v rumur >/dev/null; then
    apt-get update -q
    apt-get install -y rumur
fi
