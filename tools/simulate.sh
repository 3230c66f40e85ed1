#!/usr/bin/env bash
# simulate.sh FILES.f TOP [PLUSARGS...]: one four-state run with zero delays
set -euo pipefail
files=$1
top=$2
shift 2
exec "${POPPY:-poppy}" sim -f "$files" --top "$top" -nospecify "$@"
