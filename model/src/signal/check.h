#pragma once
#include <cstdarg>
#include <cstdio>

namespace jc {

// Counts failed conditions of a test program and prints each result line.
class Check {
public:
    bool operator()(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4)))
    {
        va_list args;
        va_start(args, format);
        std::printf("%s ", condition ? "ok  " : "FAIL");
        std::vprintf(format, args);
        std::printf("\n");
        va_end(args);
        if (!condition)
            failures_++;
        return condition;
    }

    int failures() const { return failures_; }

    int finish() const
    {
        std::printf("%s: %d failed\n", failures_ ? "FAILED" : "PASSED", failures_);
        return failures_ ? 1 : 0;
    }

private:
    int failures_ = 0;
};

}
