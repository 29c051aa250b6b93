#!/bin/sh
exec make -C "$(dirname "$0")"
