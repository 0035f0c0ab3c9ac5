#pragma once

#include <cstdio>

// Test programs count failed checks and return non-zero if any failed.
namespace jc::test {

inline int failures = 0;

inline void check(bool condition, const char* what)
{
    if (!condition) {
        ++failures;
        std::printf("FAIL %s\n", what);
    } else {
        std::printf("ok   %s\n", what);
    }
}

inline int finish()
{
    std::printf("%d failed\n", failures);
    return failures ? 1 : 0;
}

}
