# jocassee-cal

Calibration tracker for a 32-chain massive-MIMO radio unit, on an
LFE5U-85F-8BG756. It receives capture windows from the front-end ASIC over ten
LVDS lanes, fits each chain's gain, phase and fractional delay with an RLS
estimator on every sample, returns corrections within 0.5 ms and streams
estimates and raw windows as UDP over RGMII.

## Test command

    make test

`.ci/run` installs what the tests need and runs this command.

## Status

Work in progress. See Known issues.

## Known issues

- Nothing is built beyond the shared CDC primitives and the formats.
